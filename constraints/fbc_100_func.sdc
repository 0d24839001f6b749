set sdc_mode func
set sdc_grade 100
source constraints/fbc.sdc
