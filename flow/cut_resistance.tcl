# CUT RESISTANCE
# The technology LEF gives the cuts no resistance. These are the kit's
# figures for one cut, in ohms.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
