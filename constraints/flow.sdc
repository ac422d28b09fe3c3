# bipred_search for placement and repair: functional timing with the test pins left free
set sdc_mode flow
source constraints/bipred_search.sdc
