r04: testbench on the full RTL, NORM in mid-pulse
=================================================

The first run of all ten testbench runs on the integrated RTL passed nine and failed
``+test=collisions``:

::

    collisions in a pulse: CAP channel 2 word 100 half 1 = 0xf095c319, model 0xefc5bfe4

The run writes NORM[2] to 0.95 of its value in the middle of a pulse. Capture words written before
the write matched the model with the old value, and word 100 differed from it by exactly 0.95 in
both I and Q, so the feedback unit used the live register, where the specification has NORM
sampled at pulse start. Reading the RTL against the specification also showed that the step shift
was not latched at pulse start, and that a trigger could take a store's port one or two cycles
after the register unit had granted a host access against the idle state.

Fix (commit f1302ce): the feedback unit keeps a copy of NORM taken at pulse_start, the step shift
is latched with the rest of PULSE_CFG, and a trigger that meets a host memory access waits for the
access to finish. All ten runs then passed in about 25 s; the workload measured 14,945 update
cycles. The 256 NORM flops unbalanced the scan groups, which were reassigned (commit e71951d).
