Markers in step with a slot start (runs 127 to 134)
===================================================

Release 1.8 left two legal inputs after which the detector and the combiner waited for each other for good.

After a reset, once a slot start had been discarded as one whose marker is missing, the credit was lowered by 16 and a first-of-slot head packet kept the bound of 2 while the full-FIFO bound of 0 applied only to packets that are not first of slot. With slots of 20 packets, A and B both unmarked and a combiner that sends each burst after its packet's header or after the whole packet, B's packet 0 reached the head with the bursts of B's packets 0 to 15 ended, the FIFO full and the credit at 1 or 0, and nothing moved again.

In normal operation a first RE with ``in_mf_first`` at a first-of-slot head packet but with another slot number made the distributor discard the packet and hold the RE as a marker. The held-marker table then discarded head packets until a slot start matched the wrong number: a whole slot past the MF stream for a marker one slot ahead in slots of 40, which a combiner that keeps its Gram stream within 16 packets of its MF stream never lets the head reach, and two slot starts on in slots of 8, where slot 1's bursts were paired with slot 3's packets before the same wait followed.

Fix
---

Both causes lie in the top's distributor (commits 16c9507, be11f20, 2fc9168 and 5fcd7d4).

- A marker that stands in step with a first-of-slot packet, in normal operation at any difference or in recovery at a difference of 3 with the credit at 0 or 1, is taken to carry a wrong number and is discarded with the packet. Its burst's ``in_mf_last`` brings the credit back, so the head stays level with the MF stream.
- An MF stream that missed whole slots looks the same at the ports. Until the next held marker is paired or discarded, every difference but 0 discards the head packet (``doubted``), so the detector still resumes after such a gap, one slot later than before. The doubt ends when that marker is first compared at a negative credit (``seen``), which shows the marker behind the head: without this, a next slot whose first Gram packet is malformed without a FIFO entry sent the head on through the slot until the Gram stream stopped (``marker_before_gap``).
- After a missed marker, until a marker has been compared at the head (``marked``, cleared at the missed discard), a first-of-slot head packet leaves a full FIFO at the bound of 0 too. A first version counted ``marked`` from the reset and left the wait in place after a reset that leaves a slot start's burst owed (``reset_owed_marker``). With the Gram stream 16 packets ahead at the reset and an unmarked first slot, the bound now discards the next slot start while its marker is still to come (``reset_missing`` resumes at slot 3), and that slot's marker then restores the bound of 2.

The model's resynchronization counts the credit in the same way to tell a marker in step and to end the doubt. It still never compares a marker with a malformed or missing slot start, so four cases take their expected words from their streams without those REs. The errors and recovery cases lose the slot after a missed slot (slots 19 and 53, and 19), and the reset test of the errors case takes its expected words from the streams without the missed slot's Gram packets.

Tests
-----

Sixteen tests were added, each checking every word against its own RE's Gram packet. Every one fails on release 1.8's distributor, by a wait (no transfer for 79,337 cycles) or by wrong words, and passes on the RTL of run 133. The whole bench list, 58 tests in 12 runs, passes.

.. list-table:: Bench tests of the markers in step
   :header-rows: 1

   * - test
     - input
     - release 1.8
   * - ``reset_missing_twice_header``, ``reset_missing_twice_packet``
     - after a reset, slots A and B of 20 packets unmarked, bursts after the header (1-cycle reset) or the whole packet (3 cycles)
     - wait, ``in_mf`` waiting for the header or last beat of Gram packet 56 or 57
   * - ``reset_owed_marker``
     - the same after a reset that leaves the burst of an accepted slot start owed
     - wait
   * - ``marker_next_slot_packet``, ``marker_next_slot_header``
     - slots of 40, Gram stream within 16 packets, slot 1's marker numbered 2
     - wait, Gram packet 57 17 packets past the MF stream
   * - ``marker_later_slot_packet``, ``marker_later_slot_header``
     - slots of 8, slot 1's marker numbered 3
     - wrong words from word 96, then a wait
   * - ``marker_ahead_short``, ``marker_ahead_long``, ``marker_ahead_reset``
     - slots of 40, a marker one slot ahead of a waiting slot start after a short burst, a long burst (credit 1) and a reset
     - wait
   * - ``marker_before_cut``, ``marker_before_gap``, ``marker_before_gap_recovery``, ``marker_before_gaps``
     - a marker two slots ahead, then malformed slot starts (cut, PRB 140, two in a row, after a compared marker)
     - wrong words or a wait
   * - ``marker_twice_ahead``, ``marker_after_missed_slots``
     - a marker two slots ahead then a cut slot start; three missed slots then a one-RE marker burst
     - wrong words

Seventeen mutants of the new logic were made by hand in a copy of the RTL, and the bench caught every one: among them no discard of the marker in normal operation (caught by 14 tests), no in-step rule in recovery (4), the in-step rule after an error only (``marker_ahead_reset``), ``marked`` counted from the reset (``reset_owed_marker``), the in-step burst end not counted (``marker_after_missed_slots``), and the doubt ignoring or re-reading the credit (``marker_before_gap*``, ``errors``).

Layout and sign-off
-------------------

A first layout of RTL 16c9507 (run 127) read setup +72.5 ps at SS and hold +9.1 ps at FF in the flow. The layout of RTL 5fcd7d4 stopped in the clock stage (run 128): the tree left ``u_solver3``'s clock pin 6.4 ps after the four partition pins' mean of 147.4 ps with no earlier tree net within reach, the stage moved the other pins towards that mean, and ``u_solver2`` ended 6.1 ps from the mean after the moves::

   partition clock: u_solver2 -6.1 ps from the mean, beyond twice the 3 ps tolerance

The stage now times every pin's options first and chooses the four together, up to three times on the new arrivals (commit a416a46, *Architecture and floorplan*, section Clock). A first scoring that demanded 3 ps of spread moved every pin 21 ps later (run 129, setup +49.3 ps), one pass of the final scoring left the pins within -5.5 and +5.2 ps of their mean (run 130), and three passes within -2.3 and +3.6 ps of 154.6 ps, 7.2 ps after the tree's mean (run 131).

The layout of run 131 was signed off in the working build with the record option (run 132): SIGNOFF PASS at both levels, 29 checks each, with ``runs/signoff.csv`` renewed. Its top reads setup +64.6 ps at SS (``u_sinr.low_sum[16]`` to ``u_sinr.product[29]``), hold +7.3 ps at FF (from a skid entry to the main entry of ``u_mf_chain.g_tap[0]``), 1,236 hold buffers and a cell area of 6,663.3 um\ :sup:`2`. Flat skew at SS fell to 85.1 ps: its early end, a partition's memory clock pin, moved 7.2 ps later (350.0 to 357.2 ps) and its late end, a top flop, 5.3 ps (437.1 to 442.4 ps).

The correlation check of run 132 failed on one end point without a listed cause::

   no cause: mud_top func SS setup u_sinr.low_sum[15]$_DFF_P_/D sign-off 84.5, level 81.0, flat 81.0

The path from ``u_sinr.merge_carry[0]`` runs through the full-adder chain of the SINR merge. With the router's joint-input correction off, the level context met sign-off within 0.03 ps (84.45 against 84.48 ps), so the joint-input row of ``runs/correlation_causes.tsv`` now covers ``u_sinr.low_sum`` (commit 4997ac7), and the table passed. Every other own check of run 132 passed. Run 133 is release 1.9 (``runs/release.rst``).

The top holds 318 hold buffers more than release 1.8. A trial from run 131's placement with a scoring that weighs spread beyond 3 ps at half the mean's shift (run 134) stopped after two passes with the pins within -5.5 and +5.2 ps of 149.1 ps, 1.7 ps after the tree's mean, and held 1,137 hold buffers at the top with setup +60.9 ps and hold +9.2 ps in the flow. The later pins of run 131 thus cost about 100 hold buffers and lift the early end of the flat skew, whose figure for the trial is not known since the trial was not signed off.

.. list-table:: The top before and after
   :header-rows: 1

   * - figure
     - release 1.8 (run 126)
     - release 1.9 (run 133)
   * - setup at SS, top
     - +69.9 ps
     - +64.6 ps
   * - hold at FF, top and flat
     - +8.6 ps, +8.6 ps
     - +7.3 ps, +7.2 ps
   * - hold buffers, top and flat
     - 918, 3,674
     - 1,236, 3,992
   * - flat skew at SS and FF (estimates)
     - 87.0 ps, 56.9 ps
     - 85.1 ps, 54.5 ps
   * - mean clock arrival at the top's registers, SS
     - 381.8 ps
     - 393.8 ps
   * - reorder memory clocks against their aim, SS
     - +2.9 ps, -0.8 ps
     - -0.1 ps, +4.8 ps
   * - cell area, top
     - 6,660.7 um\ :sup:`2`
     - 6,663.3 um\ :sup:`2`
   * - workload power (estimate)
     - 237.62 mW
     - 237.98 mW

