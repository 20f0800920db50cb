Gram stream held behind a malformed packet (runs 124 to 126)
============================================================

Release 1.7 kept a malformed packet that reaches no partition at its place in the pairing order by stopping the decoder's acceptance at the packet until pairing had reached it. In resynchronization the head packet leaves only on the credit or against a held marker, and the credit grows only with the bursts that the MF stream ends. A combiner that sends each burst after its Gram packet ends no burst of a packet that the detector holds back, so whenever the bursts of the packets ahead of the malformed one did not bring the head to its discard, the detector and the combiner waited for each other for good. It happened after a reset with a missing marker, after a burst error with a missing marker, with a burst that lacks ``in_mf_last``, and with the credit one low from a bad configuration packet.

The decoder now counts such packets since its last accepted Gram header, a stop bit for any and a 5-bit count of those of the Gram kind, and the next accepted header takes both into its SINR FIFO entry (commit fc1ec90). The distributor lets an entry's gaps take effect in a cycle of their own when the entry reaches the pair pointer, before the entry is paired, compared or discarded, and lets gaps that no header follows take effect at the FIFO's tail as before. The Gram stream is held only by a full FIFO. Only a Gram-kind packet lowers the credit, since no burst belongs to a configuration packet or a packet of unknown kind.

The bench test of a Gram-kind packet without a burst ahead of an unmarked slot of 20 packets after a reset showed two further waits with a full FIFO. The bound of 16 after a reset could stay out of reach when the credit had been lowered for a burst that never came, so the distributor now keeps the credit taken for Gram-kind gaps from the reset to the resumption and adds it back for that bound (commit e5cbce1). Once the slot start had been discarded as missing, the credit was lowered by 16 and a packet that is not first of slot waited for a credit of 1, which the MF stream of such a combiner cannot give while the FIFO is full, with or without a malformed packet ahead of the slot. Such a packet now leaves a full FIFO at a credit of 0 with those gaps added back, the least that the bursts of the 16 packets in the FIFO give (commit 2099fe9). A first bound of 0 for first-of-slot packets too made ``lead_reset_sparse`` and ``reset_slots`` lose slots and ``reset_missing`` resume at the wrong slot, because with a slow MF stream the credit cannot tell a combiner 16 packets ahead from a marker still to come, so a first-of-slot packet keeps the bound of 2.

Tests
-----

Nine bench tests were added, each checking every word against its own RE's Gram packet (commits 3674b0a, dd26ec9 and fbf49ce). The combiner sends each burst only after its Gram packet's header (``gap_hold_reset*``) or after the whole packet (the others). Slots hold 8 packets with S = 2 unless a slot of 20 is named.

.. list-table:: Bench tests of the Gram stream behind a malformed packet
   :header-rows: 1

   * - test
     - case
     - release 1.7's RTL
     - RTL of run 126
   * - ``gap_hold_reset`` (M after packet 4, PRB 133, 3-cycle reset), ``gap_hold_reset_early`` (M after packet 0, PRB 255, 1-cycle reset)
     - after a reset, the first RE of slot B without ``in_mf_first``
     - no transfer for 79,337 cycles at cycle 84,418 (``_early``: 84,298), Gram stream waiting behind M
     - pass
   * - ``gap_hold_marker``
     - short burst in slot A, slot B's first RE unmarked, a configuration packet with n = 0 after its packet 0, MF stream paused 20,000 cycles before slot B
     - no transfer from cycle 99,632
     - pass
   * - ``gap_hold_unended``
     - short burst in slot A, packet 3's burst without ``in_mf_last``, n = 9 configuration after it
     - no transfer from cycle 81,752
     - pass
   * - ``gap_hold_configs``
     - short burst in slot A, bad configuration packets after packets 2 and 4
     - no transfer from cycle 81,752
     - pass
   * - ``gap_hold_no_burst``
     - after a reset, M without a burst ahead of an unmarked slot of 20
     - no transfer from cycle 84,732 (also on fc1ec90, and from 87,145 on e5cbce1)
     - pass
   * - ``reset_missing_packet_first``
     - after a reset, an unmarked slot of 20, no malformed packet
     - no transfer from cycle 87,114 (also on e5cbce1)
     - pass
   * - ``gap_ahead_of_slot``
     - short burst in slot A, three Gram-kind malformed packets with bursts between slots A and B
     - pass
     - pass
   * - ``gap_at_tail``
     - M reached at the FIFO's tail after slot A, then an unmarked slot of 20
     - pass
     - pass

The last two guard the new logic: ``gap_ahead_of_slot`` fails on a distributor that does not lower the credit for the gaps of the entry at the pair pointer (the detector resumes a slot late), and ``gap_at_tail`` was written against a decoder that keeps its stop bit after the tail has been reached. The bench gained a pause of the MF stream before a given RE and a wait of the Gram stream until the MF stream has sent every burst up to a given packet.

Of twelve mutants of the new logic made by hand in a copy of the RTL, eight were caught by the bench. Four survive:

- every malformed packet lowers the credit, not only those of the Gram kind: with the gaps added back for the full-FIFO bounds, this moves only the moment of a discard, unless 15 or more bad configuration packets stand ahead of one slot start;
- the decoder keeps its stop bit after the distributor reached the gaps at the FIFO's tail: its count is cleared all the same, and the next header's entry gets no stop bit, so the mutant is equivalent at the ports;
- a header accepted in the cycle in which the distributor reaches the gaps at the tail takes the gaps' stop bit or count all the same (two mutants): no test reaches that cycle.

Every one of the twelve bench runs passed on the RTL of run 126 in the simulator, in sign-off's bench check of run 125, which ran before ``gap_ahead_of_slot``, ``gap_at_tail`` and ``reset_missing_packet_first`` were added, and in that of run 126, which holds all nine.

Layout and sign-off
-------------------

The top was laid out again from the new RTL with release 1.7's flow. A first layout of RTL e5cbce1 (run 124) passed sign-off's slack, placement, routing and power checks with setup +33.4 ps at SS (``out_ready`` to the enable of ``u_egress.u_out_gate``) and hold +8.0 ps at FF, and was set aside when the full-FIFO bound changed the RTL again. The layout of RTL 2099fe9 was signed off in the working build with the record option (run 125): SIGNOFF PASS at both levels, 29 checks each, with ``runs/signoff.csv`` renewed (commit d0cbb2e). Its top reads setup +69.9 ps at SS (``out_ready`` to ``u_egress.count[1]``), hold +8.6 ps at FF (``u_sinr.low_sum[2]`` to ``u_sinr.product[2]``), 918 hold buffers and a cell area of 6,660.7 um\ :sup:`2`.

The correlation check of run 125 failed on four end points without a listed cause::

   no cause: mud_top func FF hold u_egress.out_data[145]$_DFF_P_/D sign-off 16.4, level 9.1, flat 9.1
   no cause: mud_top func FF hold u_egress.out_data[128]$_DFF_P_/D sign-off 16.2, level 9.2, flat 9.2
   FAIL  correlate  4 differences above 2.0 ps have no cause

The path runs through an OA332 with one signal on A2 and A3. With the router timer's joint-input correction off, the level context met sign-off within 0.02 ps on sign-off's start points in modes func and shift, so the joint-input row of ``runs/correlation_causes.tsv`` now covers ``u_egress.out_data`` (commit 3a86e67), and the table passed. Every other own check of run 125 passed. Run 126 is release 1.8 (``runs/release.rst``).

.. list-table:: The top before and after
   :header-rows: 1

   * - figure
     - release 1.7 (run 123)
     - release 1.8 (run 126)
   * - setup at SS, top
     - +86.4 ps
     - +69.9 ps
   * - hold at FF, top and flat
     - +7.3 ps, +7.3 ps
     - +8.6 ps, +8.6 ps
   * - hold buffers, top and flat
     - 1,355, 4,111
     - 918, 3,674
   * - flat skew at SS and FF (estimates)
     - 95.9 ps, 59.2 ps
     - 87.0 ps, 56.9 ps
   * - mean clock arrival at the top's registers, SS
     - 400.2 ps
     - 381.8 ps
   * - reorder memory clocks against their aim, SS
     - +5.9 ps, +6.2 ps
     - +2.9 ps, -0.8 ps
   * - cell area, top
     - 6,667.0 um\ :sup:`2`
     - 6,660.7 um\ :sup:`2`
   * - workload power (estimate)
     - 237.87 mW
     - 237.62 mW

