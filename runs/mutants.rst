Mutants and coverage
====================

Sign-off's ``mutants`` and ``coverage`` checks were run on both levels with the bench of twelve runs (``signoff run signoff/NAME.toml --only mutants`` and ``--only design,bench,coverage``), after the cases gained cut configuration packets, every malformed header, a one-RE burst, the slot-difference rules and a 16-packet Gram lead on one partition.

.. list-table::
   :header-rows: 1

   * - figure
     - ``mud_top``
     - ``mud_solver``
   * - lines covered
     - 100% (1,386 of 1,386)
     - 100% (754 of 754)
   * - branches covered
     - 99.65% (568 of 570)
     - 99.33% (297 of 299)
   * - mutants caught, all
     - 27 of 30
     - 27 of 30
   * - mutants caught, control
     - 18 of 20
     - 18 of 20

The two branches not reached lie in the partition: a clamp in the lanes that ``LANES`` = 2 never reaches, and a negative shift code in the reciprocal unit that needs rr of 35 bits over d = 1, which no input gives.

Survivors
---------

Each survivor was traced to what it changes. None has a test yet, and all are kept as misses.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no run fails
   * - top 1
     - ``q_first`` in the update unit
     - differs only in cycles where ``q_load`` is low, so the value is never used
   * - top 26, partition 11
     - macro clock inverted (reorder bank 0, context store p)
     - neither macro is read in two consecutive cycles, and data read half a cycle early is still held when used; only timing shows it
   * - top 27, top 111, partition 93
     - context slot release (``release_entry``, ``residual_x_read``, ``release_carrier == 11``)
     - a slot is released later, which moves only when the MF stream is accepted; results and throughput are unchanged. Partition 93 shows as 61 accepted REs after a burst instead of 65, which a bench driving the partition alone could check
   * - top 90
     - divider ``remaining``
     - the counter drives only an assertion
   * - partition 15, 25
     - reset values of ``pass`` and ``entry_symbols``
     - both are written before they are read
   * - partition 109
     - ``alpha_step`` stuck at 1
     - the extra cycles only shift zeros through ``p_word``
