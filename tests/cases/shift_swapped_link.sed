# Cross channels 2 and 3 between u_eu1 and u_eu2
s/\.Q(lockup_u_eu1_2_q)/.Q(swapped_link_q)/
s/\.Q(lockup_u_eu1_3_q)/.Q(lockup_u_eu1_2_q)/
s/\.Q(swapped_link_q)/.Q(lockup_u_eu1_3_q)/
