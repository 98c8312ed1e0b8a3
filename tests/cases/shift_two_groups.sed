# Enable the eu2 group clock on the eu3 phase
s/\.ENA(\\u_test_control\.u_eu2_gate\._01_ )/.ENA(\\u_test_control.u_eu3_gate._01_ )/
