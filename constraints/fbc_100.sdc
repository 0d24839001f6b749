# The 100 MHz grade, read alone by the layout flow
set sdc_grade 100
source constraints/fbc.sdc
