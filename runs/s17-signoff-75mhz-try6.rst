=====================================================
s17: sign-off of revision A from run s16's sixth try
=====================================================

``signoff run signoff/aclr_sem_75mhz.toml -j 4 --record`` (signoff 1.6d)
judged revision A of run s16's sixth try, the first layout of release 2.2
with the SRAM ports clocked after their capture registers, beside other
runs on the machine (3,977 s)::

   FAIL  clocks       14 of 16 items passed
           fail slew/func/tt_025C_1v80: 151.26 ps (at most 150),
             u_fft.g_stage[3].g_twiddle.u_twiddle.imag_real_high[1]$_DFF_P_/CLK; 7 of 9685 pins over
   FAIL  goals        6 of 7 items passed
           fail clock_slew_ps: 151.26 (at most 142.5)
   SIGNOFF FAIL aclr_sem_75mhz (not signed off): 28 passed; failed: clocks, goals;
     not applicable: rebuilt, levels, faults, record

Every other check passed: setup in func at ss +1.426 ns, hold at ff
+0.099 ns, power 97.93 mW. The seven pins hang on one leaf buffer
(``clkbuf_leaf_0_u_fft__0321__copy9``, ``clkbuf_16``) that drives
registers 460 um apart; at ss their slew was 0.234 ns, and 16 more leaves
lay between 0.215 and 0.226 ns, above the 142.5 ps goal's 0.22 ns at ss.

An ECO that split those leaves behind new clock buffers on the routed
layout mended the slew but took hold at ff from +0.100 to +0.013 ns, since
the ECO stage that follows hold repair times ss alone, and was taken back.
The tree builder's clock-pin slew went from 0.22 to 0.20 ns at ss instead
(run s16, try 7).

The run wrote rows for this layout into runs/signoff.csv. They describe a
layout that release 2.2 no longer has and are not committed, so the file
keeps release 2.1's rows.

Sign-off runs of try 8's layouts, at six threads each, were started in
the same build; their results are not in this record.
