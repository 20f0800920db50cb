Partition hand-off constraints against sign-off's port slacks
=============================================================

The partition's port budgets count from the register clock pin nearest the mean clock arrival of the partition's own tree, which sign-off's helper finds at each corner. The hand-off constraints of ``mud_solver`` name that pin for each mode and corner, as the top's do. Release 1.4's six partition files name ``u_update.x_new[63]$_SDFF_PP0_/CLK`` at SS, ``x_new[67]`` at TT and ``x_new[50]`` at FF, which is sign-off's choice in both modes, at mean arrivals of 229.35, 170.74 and 138.22 ps (hand-off of run 86). Up to now only that name was compared, because ``check-handoff-sdc`` timed the top alone.

The check now times both levels. ``scripts/port_slacks.tcl`` takes the level, and the partition is linked on its own from its sign-off run, with no partition view. ``check-handoff-sdc`` runs ``check-handoff-sdc-solver`` and ``check-handoff-sdc-top``, and the top's sessions, logs and table keep their names.

The run
-------

Run 94 ran ``make -k -j3 -f scripts/checks.mk check-handoff-sdc`` with ``SIGNOFF_SOLVER``, ``SIGNOFF_TOP`` and ``HANDOFF`` set to release 1.4's clean build (run 86) and ``CHECKS`` set to a folder of its own, so that nothing was written into that build. The 24 sessions took 11 minutes with three side by side at four threads each.

In every mode and corner the session with the partition's own constraints gave sign-off's slack within 0.001 ps at the 1,384 listed end points on port paths, and took sign-off's register. The hand-off session then gave every port's setup and hold slack exactly as the own session did. The port lines of the two sessions are equal to the sixth decimal (0.000001 ps) in all twelve pairs::

   mud_solver.compare: PASS  mud_solver.func.SS reference  1384 end points of sign-off's list at ports, largest distance 0.001 ps (setup mf_data[51] to u_ports.mf_word[51]$_SDFF_PP0_/D: sign-off 218.149, here 218.150)
   mud_solver.compare: PASS  mud_solver.func.SS setup  690 ports, largest difference +0.000 ps at gram_data[0] (sign-off's constraints 202.914, hand-off 202.914)
   mud_solver.compare: PASS  mud_solver.func.SS hold  690 ports, largest difference +0.000 ps at gram_data[0] (sign-off's constraints 75.529, hand-off 75.529)
   mud_solver.compare: HANDOFF SDC PASS

Of the partition's 691 ports, 690 are timed and ``scan_en``, held by case analysis, starts no path in either session.

.. list-table:: Largest port slack difference of the hand-off constraints from the own constraints, ps (run 94, release 1.4's views)
   :header-rows: 1

   * - mode
     - corner
     - ``mud_solver`` setup
     - ``mud_solver`` hold
     - ``mud_top`` setup
     - ``mud_top`` hold
   * - ``func``
     - SS
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - ``func``
     - TT
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - ``func``
     - FF
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - ``shift``
     - SS
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - ``shift``
     - TT
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - ``shift``
     - FF
     - 0.000
     - 0.000
     - 0.000
     - 0.000

No port differs by more than 2 ps, so the hand-off writer was left as it is. The top's verdict lines equal those of run 86 line for line.

Bad inputs
----------

A copy of the hand-off folder in which the partition's file of mode ``func`` at SS raises the input budget from 559.49 to 564.49 ps fails at that session alone, and every other session of the partition still passes::

   mud_solver.compare: FAIL  mud_solver.func.SS setup  690 ports, largest difference -5.000 ps at rst_n (sign-off's constraints 157.032, hand-off 152.032)
   mud_solver.compare: FAIL (exit 1, see .../mud_solver.compare.log)

A partition session given the top's sign-off run stops before timing, because that run's library list holds the partition's timing view::

   wrong_run: FAIL  port_slacks  .../signoff/mud_top/timing/func/SS/sta.tcl reads the partition view /tmp/rel86/build/mud_solver/mud_solver_slow.lib, so it is no run of mud_solver

Not checked
-----------

- ``make handoff`` was not run, and the partition's files were timed as release 1.4 wrote them. The writer is unchanged since that release.
- The partition's files were timed on the partition's own sign-off run only. How the four instances see them inside the top is left to the flat check.
- Only setup and hold were compared. Recovery and removal at ``rst_n`` and the clock gating checks were not.
- The own session was held to sign-off at the end points that sign-off lists, not at each input's own worst path where that is not an end point's worst.
