# ----------------------------------------------------------------------
# dcu_fast_func.sdc    Functional mode constraints of the 140 MHz grade
# ----------------------------------------------------------------------

# Core clock of the grade, 3% setup uncertainty
set ::core_clk_period      7.143
set ::core_clk_uncertainty 0.214

source [file join [file dirname [info script]] dcu_func.sdc]
