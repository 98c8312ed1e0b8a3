s/phase_q <= {phase_q\[3:0\], phase_q\[4\]};/phase_q <= {phase_q[3:0], phase_q[5]};/
