# TIMING CHECKS
# Every endpoint needs a clock and a budget, every input and output a delay,
# and no clock may meet a loop or a second clock on one register.
if {![check_setup -verbose]} {
  utl::error FLW 951 "Constraint check: check_setup found unconstrained or unclocked logic."
}
utl::info FLW 952 "Constraint check: check_setup is clean."
