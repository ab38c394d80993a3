# core clock of the 82.5 MHz grade, setup uncertainty 3% of the period
set core_period 12.121
set core_setup_uncertainty 0.364
