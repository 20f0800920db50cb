Partition size against the lane count
=====================================

The partition was synthesized at ``LANES`` = 2, 3 and 4 from one copy of its RTL, with the parameter given to synthesis only (``param=LANES=N`` of ``tools/synth.tcl``), to choose the default that brings it nearest the planned 28,000 cells. All three builds used the same constraints (``constraints/mud_solver.func.sdc``) and met the clock by synthesis's own estimate.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - flops
     - standard-cell area (um2)
     - SLVT share
     - slack by synthesis's estimate (ps)
   * - 2
     - 30,017
     - 4,848
     - 4,315
     - 10.8%
     - 2
   * - 3
     - 36,321
     - 5,295
     - 5,106
     - 14.2%
     - 1
   * - 4
     - 35,664
     - 5,459
     - 5,135
     - 11.9%
     - 2

The cell counts include the five macros and the clock gates. At ``LANES`` = 3 the lane window is not a power of two, and its selection logic makes that build larger than the one at 4.

The default stays at 2, which is nearest 28,000 cells and still 7% above it. An earlier text of the same RTL gave 33,986 cells at 2, 39,221 at 3 and 42,496 at 4, so the figures move by several percent as the RTL changes, but the order of 2 below 3 and 4 held in both.
