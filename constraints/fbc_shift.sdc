set sdc_mode shift
source constraints/fbc.sdc
