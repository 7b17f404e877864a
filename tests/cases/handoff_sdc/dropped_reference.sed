# The committed file with the sign-off procedures' lines deleted and no reference pin
/signoff\/sdc\.tcl/d
/at_mean_arrival/d
s/{\*}\$core/-clock clk/
