set sdc_mode func
source constraints/fbc.sdc
