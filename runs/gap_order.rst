Malformed packet without a partition (runs 119 to 121)
======================================================

Release 1.6 kept the place of a malformed packet that reaches no partition (a bad header, such as a PRB index above 132, or a bad configuration packet) only in normal operation. The distributor dropped its accept and set a gap mark when the decoder reported the gap in RUN, and entered SYNC once pairing had drained the SINR FIFO up to it. In SYNC and PAD a gap only lowered the credit at once, and leaving RUN for a burst error cleared the mark before pairing had reached the gap. When pairing later got to that place, nothing stood there, so the gap's burst was paired with the next Gram packet and solved with its matrix and SINR codes, with only ``stat_gram_error`` raised. It happened after a reset, after a burst error, and in normal operation when a burst error came first.

The mark is now a count of gaps that pairing has not reached (commit f663a57). Every gap stops the decoder's acceptance in every mode, so the gaps stand at the FIFO's tail, and pairing reaches them once the FIFO and its reservations are empty. Acceptance then resumes and the credit drops by the count there, and in RUN the distributor enters SYNC as before. A burst error no longer clears the count, and the credit is no longer lowered ahead of the gap's place (*Interface and behaviour*, section Resynchronization; *Design review*, row L4).

Tests
-----

Six tests put a Gram packet M with a PRB index above 132 after packet k - 1 of an 8-packet slot, with S = 2 in every other packet and a configuration packet ahead of each slot (commit 43ea10d). Each checks every word against its own RE's Gram packet.

.. list-table:: Bench tests of the gap's place
   :header-rows: 1

   * - test
     - case
     - RTL of release 1.6 (f7424d2)
     - mended RTL (f663a57)
   * - ``gap_reset`` (k = 2, M's S 2), ``gap_reset_symbols`` (k = 4, S 1)
     - reset between slots, Gram stream sent from E4 through M before the MF stream
     - "stat_burst_error is set, but every burst of this run is well formed", then egress word 240 against expected line 241 (``_symbols``: word 288 against line 289)
     - pass
   * - ``gap_short_burst`` (k = 1, S 2), ``gap_short_burst_symbols`` (k = 5, S 3)
     - short burst in slot A, MF stream held until M is accepted
     - egress word 52 against expected line 53 (``_symbols``: 148 against 149)
     - pass
   * - ``gap_long_burst`` (k = 3, S 2), ``gap_long_burst_symbols`` (k = 1, S 4)
     - long burst at the end of slot A after M is accepted in normal operation
     - egress word 264 against expected line 265 (``_symbols``: 216 against 217)
     - pass

Release 1.6 also raised ``stat_burst_error`` after a reset in ``gap_reset``, at the start of the next slot, once M's burst had been paired with packet k. ``gap_long_burst`` also sends three malformed packets in a row against a sparse MF stream in its third slot. The bench accepts one rise of ``stat_resync`` after the streams resumed for each malformed packet taken from the resumed slot on, since such a packet now acts at its place.

With the mended RTL every run of the bench passed, sign-off's coverage of the top reached 99.64% of lines and 99.30% of branches, and its mutant check caught 27 of 30 mutants, with none of the survivors in the decoder or the distributor. Of eight mutants of the gap logic made by hand in a copy of the RTL, seven were caught. Two of them, no credit drop at the gap's place and a drop of one in place of the count, were caught only after ``gap_long_burst`` gained its three malformed packets in a row. The one that survives loses a gap that arrives in the cycle in which pairing reaches an earlier one, which no test reaches.

Layout
------

The top was laid out again from the mended RTL with release 1.6's flow, and the partition is release 1.3's. The flat timing check at FF, run on that layout with the flow's extraction (run 119), read the same 4.1 ps as release 1.6 on the same path, ``u_sinr.partial[1][30]`` to ``u_sinr.merge_sum[30]``, against the release's goal of 5 ps. The flow read that end point at 27.1 ps and that path at 42.2 ps. Both timers load the same Liberty files, and the flat session of the router's timer takes the three inputs of each full adder of the SINR merge as switching together, which the flow's own session does not (``runs/correlation_causes.tsv``, row joint_inputs)::

   CI v -> SN ^
   Table value = 28.18
   Inputs that switch together: delay -21.22, slew -6.90

Setup at these end points has about 600 ps to spare at SS, so the top's ECO round now gives the merge registers' clock pins a hold uncertainty 25 ps above the constraints' 10 ps, for the repair alone (commit adbbe82). The round inserted 137 hold buffers. On that layout (run 120) the flat check at FF read 9.1 ps, at ``u_mf_ingress.g_entry[1].value[7]`` to ``u_distributor.out_payload[7]``, with no merge end point among its ten worst, and sign-off's slack and electrical checks passed.

.. list-table:: The top's hold at FF (ps)
   :header-rows: 1

   * - run
     - layout
     - sign-off, top
     - flat check
   * - release 1.6 (run 118)
     - release 1.6
     - +7.8 (``u_config.partition_map[158]``, scan input)
     - +4.1 (SINR merge), sign-off's extraction
   * - 119
     - mended RTL, release 1.6's flow
     - not run
     - +4.1 (SINR merge), flow's extraction
   * - 120
     - mended RTL, merge margin
     - +7.3 (``u_reorder.u_rob_bank0`` ``wd_in[182]``, estimate)
     - +9.1 (MF ingress), flow's extraction

Run 120's setup at SS was +86.4 ps, at ``u_egress.u_out_gate`` from ``out_ready``. Its hold at FF, +7.3 ps, meets the release's 5 ps goal but not release 1.5's goal of +7.8 ps at the top; several end points read 7.3 to 7.6 ps (a reorder macro input, a SINR FIFO scan input, ``rst_n`` into ``u_result_chain``), all just under the flow's floor of 9 ps as sign-off reads them.

Release
-------

A first ``make signoff`` of commit 87687c8 on a clean checkout (run 121) rebuilt the partition with release 1.3's GDS and the top with the layout of run 120. Sign-off passed at the partition, but the top's record check failed on the new cell area, 6,667 um\ :sup:`2` against the 6,525.2 um\ :sup:`2` recorded from release 1.5, 2% allowed::

   FAIL  record       17 of 18 items passed, 0 s
           fail cell_area_um2: 6667, recorded as 6525.2 (within 131)

The correlation check then failed on 14 end points of the new RTL, the distributor's credit and lead registers for setup at SS and three decoder payload registers for hold at FF::

   no cause: mud_top func SS setup u_distributor.credit[0]$_SDFF_PP0_/D sign-off 96.8, level 81.8, flat 81.8
   no cause: mud_top func FF hold u_decoder.out_payload[93]$_DFF_P_/D sign-off 16.4, level 8.1, flat 8.1
   FAIL  correlate  14 differences above 2.0 ps have no cause

The level context of the top, timed again with the router's joint-input correction off, met sign-off within 0.09 ps on all 14, on the same start points. The credit's path runs through an AO32 with one signal on A2 and A3, two AO33 and an OA331 with one signal on A1 and B1, and a full adder's CI to CON arc; the decoder's through an OA332 with one signal on B2 and B3, whose B2 to Y arc takes 14.33 ps with the correction and 22.50 ps without. Both now stand in the joint-input row of ``runs/correlation_causes.tsv``, and the table passed on run 121's sessions with it. Run 122 renewed ``runs/signoff.csv`` from run 121's top (``signoff run signoff/mud_top.toml --only slack,placement,routing,power --record``): cell area 6,666.95 um\ :sup:`2`, hold +7.3 ps, setup +86.4 ps, power 237.87 mW and wire length 615,776 um. Commit 2c3efe8 holds both and is release 1.7 (run 123, ``runs/release.rst``).
