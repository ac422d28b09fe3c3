# bipred_search, functional mode
set sdc_mode func
source constraints/bipred_search.sdc
