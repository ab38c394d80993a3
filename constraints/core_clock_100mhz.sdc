# core clock of the 100 MHz grade, setup uncertainty 3% of the period
set core_period 10.0
set core_setup_uncertainty 0.300
