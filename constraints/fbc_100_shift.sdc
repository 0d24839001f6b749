set sdc_mode shift
set sdc_grade 100
source constraints/fbc.sdc
