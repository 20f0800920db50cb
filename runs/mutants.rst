Mutants and coverage
====================

Sign-off's ``mutants`` and ``coverage`` checks were run on both levels with the bench of twelve runs (``signoff run signoff/NAME.toml --only mutants`` and ``--only design,bench,coverage``), after the cases gained cut configuration packets, every malformed header, a one-RE burst, the slot-difference rules and a 16-packet Gram lead on one partition. Three survivors then changed only when a context slot is released, and a later run, after the degenerate case gained floods of one partition at a time, catches all three:

.. code-block:: text

   signoff run signoff/mud_solver.toml --only lock,design,bench,coverage,mutants --out build/signoff/h1_solver
   signoff run signoff/mud_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/h1_top

.. list-table::
   :header-rows: 1

   * - figure
     - ``mud_top`` before
     - ``mud_top`` after
     - ``mud_solver`` before
     - ``mud_solver`` after
   * - lines covered
     - 100% (1,386 of 1,386)
     - 100% (1,386 of 1,386)
     - 100% (754 of 754)
     - 100% (754 of 754)
   * - branches covered
     - 99.65% (568 of 570)
     - 99.65% (568 of 570)
     - 99.33% (297 of 299)
     - 99.33% (297 of 299)
   * - mutants caught, all
     - 27 of 30
     - 28 of 30
     - 27 of 30
     - 27 of 30
   * - mutants caught, control
     - 18 of 20
     - 19 of 20
     - 18 of 20
     - 19 of 20

The two branches not reached lie in the partition: a clamp in the lanes that ``LANES`` = 2 never reaches, and a negative shift code in the reciprocal unit that needs rr of 35 bits over d = 1, which no input gives.

Both runs passed ``lock``, ``design``, ``bench`` (all twelve runs), ``coverage`` and ``mutants``, one after the other, in 321 s for the partition and 330 s for the top. The degenerate run grew from 18,511 to 133,629 cycles (0.24 s to about 1.8 s), and the twelve runs took 20.2 s together in the top's run. In the partition's run, made while a whole sign-off of the top shared the machine, the same runs took 45.6 s. The partition's synthesized and final netlists give the same counts in every flood (``signoff run signoff/mud_solver.toml --only gatesim --out build/signoff/h1_gates_solver``, 24 of 24 items, 506 s). The top's ``gatesim`` was not run with the new bench.

Slot release
------------

Top 27 (``release_entry`` stuck, so the release pointer reads S from ring entry 0), top 111 (``residual_x_read`` counts every pass, not only residual passes) and partition 93 (``release_carrier == 11`` stuck at 0, so an RE on subcarrier 11 waits for a successor) all change the cycle in which a slot of the context store is released. No result changes, because a slot is never released before its result has been read, and the RE accepted into it 64 later writes only b and the tag there. Its x is written only by that RE's residual pass, which comes after the residual passes of all earlier REs because REs start in order. What changes is how many REs a partition can take, and the bench now checks that figure as *Interface and behaviour* gives it (section MF stream and bursts): a partition whose REs have all left the egress holds none, and the detector then takes 71, 73, 75 or 77 REs for ``u_solver0`` to ``u_solver3`` (64 in the context store and the registers on the way), none of them waiting more than 16 cycles, before the MF stream waits.

The degenerate case now ends with twelve slots that each map every PRB to one partition: for each partition in turn, a flood of two bursts of four symbols, first straight after the other traffic, then after a burst of three symbols, then after bursts of two and four. The bench holds each flood until every RE sent has left the egress and the Gram stream has stalled, and counts the REs accepted up to the first that waits more than 16 cycles. Every flood gives the table's figure on the design, and the mutants fail it:

.. code-block:: text

   mutant 93:  partition 0 took 69 REs from empty before the MF stream waited, not the 71 of its context store ...
   mutant 27:  partition 2 took 73 REs from empty before the MF stream waited, not the 75 of its context store ...
   mutant 111: partition 1 took 65 REs from empty before the MF stream waited, not the 73 of its context store ...

Partition 93 fails all twelve floods, top 27 both floods of ``u_solver2`` that follow bursts of fewer than four symbols, and top 111 two of the three floods of ``u_solver1``.

Survivors
---------

The remaining survivors give the same outputs as the design on every input, cycle by cycle, so no run can catch them. As a check of that, a probe outside the bench logged the cycle of every MF acceptance and every egress word in all twelve runs, and none differs from the design's.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no input tells it apart
   * - top 1
     - ``q_first`` of ``u_solver3``'s update unit also follows a token of iteration 2
     - ``q_first`` is registered into the q pair's row numbers in every cycle, but the q pair loads only a cycle after ``q_pick``, which is unchanged. Tokens of the two chain slots lie a pass apart, so a token of iteration 2 is alone in taps 5 to 8, ``q_pick`` is low, and the row numbers it gives are overwritten before the next load.
   * - top 26, partition 11
     - clock inverted at reorder bank 0 and at the context store p
     - the macro then takes each request at the falling edge inside its cycle instead of the rising edge after it, so its read data appear half a cycle early. They are taken only in the cycle after the read, and would change before then only if the macro were read in two consecutive cycles. ``u_ctx_p`` is read only at pass cycles 0, 11 and 22 of each 32-cycle pass, and bank 0 holds only even tags, which retire one a cycle in order. A write leaves the read data as they are. Only the timing of half-cycle paths shows the change.
   * - top 90
     - ``remaining`` of ``u_solver2``'s divider never counts down
     - ``remaining`` drives only its own update and the divider's idle assertion, which the mutants run without
   * - partition 15
     - ``pass`` resets to 1
     - ``pass`` of a chain slot is used only together with ``run`` of that slot or with a token's valid bit, and both are low until the slot's first decision, which writes ``pass`` back to 0. The lane address that it selects is 0 either way after reset.
   * - partition 25
     - ``entry_symbols`` resets to 4
     - an entry's S is written a cycle after its packet's last beat. The issue cursor waits for the packet and the release pointer for a result, so a value read before then goes only into a chain slot whose ``run`` is low.
   * - partition 109
     - ``alpha_step`` stuck at 1
     - ``p_word`` is loaded at tail steps 6 and 17 before each use and shifted to zero by the four steps after each. Stuck, it also shifts in idle cycles, which moves only zeros, and a load still takes priority.
