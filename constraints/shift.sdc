# bipred_search, scan shift mode
set sdc_mode shift
source constraints/bipred_search.sdc
