Bench at FIFO_DEPTH 4
=====================

The rule for the FIFO depth is to take the value between 4 and 16 that brings the cell count nearest the estimate of
about 32,000 instances. Synthesis gave 76,614 cells at depth 8 (place-3), so we built the bench with
``FIFO_DEPTH = 4`` in ``sfe_core`` and ran all eleven runs on the RTL (Verilator, scratch build, same commit as
the counter fix). Eight passed. Three failed::

    workload: BENCH FAIL 456463100 port 2: bad FCS in a frame of 64 bytes that no expected frame allows
    sd:       BENCH FAIL 323023100 port 1: bad FCS in a frame of 64 bytes that no expected frame allows
    bist:     BENCH FAIL 71103100 port 3: bad FCS in a frame of 64 bytes that no expected frame allows

Cause
-----

The failing frames are fan-out copies of host notifications. A fan-out frame is written into all its destination
TX FIFOs in lockstep, one word when every destination has room. With four words a TX MAC starts as soon as its FIFO
is full, and a destination whose MAC had started ran dry while the lockstep waited for room in another destination's
FIFO. The MAC then ends the frame with an inverted FCS, as it must on an underrun.

Decision
--------

``FIFO_DEPTH`` stays at 8, where all eleven runs pass with no drop. A depth of 4 would need a fan-out that does not
wait on its slowest destination, which is a change of the architecture rather than of the parameter. The cell count
stays above the estimate and is listed in ``signoff/pending``.
