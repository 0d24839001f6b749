[tasks]
prove

[options]
prove: mode prove
depth 3

[engines]
smtbmc z3

[script]
read_slang fbc_pkg.sv fbc_rc_first.sv fbc_rc.sv flag_miter.sv --top flag_miter
prep -top flag_miter
async2sync

[files]
fbc_pkg.sv
fbc_rc_first.sv
fbc_rc.sv
flag_miter.sv
