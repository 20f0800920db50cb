Mended recovery (runs 116 to 118)
=================================

Release 1.5's recovery held a first-of-slot Gram header unconsumed in the decoder and an MF marker in the distributor, each waiting for the other, and dropped every accepted but unpaired Gram packet at a flush. A combiner that sends each burst only after its packet's last beat, or keeps its Gram stream within 16 packets of the MF stream, then stopped the detector for good after a reset, after a slot marker missing from an MF burst, and after a long burst with the next slot's packets already accepted. Where the flush had dropped slot starts, the next Gram marker could lie three slots after the MF marker in slots of six packets, which the 2-bit difference read as the Gram stream behind. The REs of one slot were then solved with the matrices of another, with no flag raised (*Design review*, rows L1 and L2).

The recovery now keeps both streams moving (*Interface and behaviour*, section Resynchronization). Every well-formed Gram packet goes to its partition and into the SINR FIFO, and packets leave the FIFO in order, each paired or discarded with padding REs, so no ring needs a flush. Each held MF marker is compared with the slot number of the next slot start from the FIFO's pairing head on, and a credit of MF bursts paces the discards and finds missing markers. The Gram chain lost its broadcast path and the partitions' ``gram_flush`` is held low.

Tests
-----

The bench gained runs for the five cases of the fault and for two combiner modes (commit f7424d2). Each was run on the RTL before the mend and on the mended RTL:

.. list-table:: Bench tests of the recovery
   :header-rows: 1

   * - test
     - RTL of release 1.5
     - mended RTL
   * - ``packet_first`` (bursts after their packets, from a reset)
     - no transfer on any port for 79,337 cycles, Gram beat 7 offered with ready low
     - pass
   * - ``missing_marker`` (first RE of a slot without ``in_mf_first``)
     - no transfer for 79,337 cycles, 244 words out
     - pass
   * - ``lead_long_burst``, ``lead_reset`` (Gram stream held within 16 packets, long burst or reset)
     - no transfer for 79,337 cycles
     - pass
   * - ``short_slots_long_burst`` (six-packet slots, 15-packet lead, long burst)
     - egress word 144 against expected line 361: A+1's REs with A+5's matrices
     - pass
   * - ``short_slots_reset`` (the same with a reset)
     - ``stat_resync`` fell before matching markers
     - pass
   * - ``second_marker`` (a marker inside a burst)
     - egress word 30 against expected line 223
     - pass
   * - ``recovery_packet_first``, ``recovery_lead`` (every burst error and malformed packet in short slots, in both combiner modes)
     - no transfer for 79,337 cycles
     - pass

The first mended RTL (commit 041487f) passed them all, but a probe with a free-running Gram stream 16 packets ahead at a reset and a sparse MF stream never resumed. A first-of-slot packet discarded as overdue after the reset had switched the recovery to the bounds of an error while the credit still held the reset's unknown lead, so every later slot start was discarded before its marker. Commit ac05da1 lowers the credit by 16 at that discard and reads the head as lagging the MF stream, and the probe's cases are now bench tests (``reset_missing``, ``reset_missing_short``, ``lead_reset_sparse``, ``reset_slots``, ``second_marker_sparse`` and ``reset_lagging``). With the final bench on 041487f's RTL, three runs fail at the first of them to fail::

   BENCH FAIL reset_missing cycle 134753: resumed slot after reset is not slot 2: egress word 229 against expected line 481 (slot 2)
   BENCH FAIL lead_reset_sparse cycle 226335: no transfer on any port for 79337 cycles with work left
   BENCH FAIL reset_lagging cycle 128894: stat_resync fell before the input streams carried matching slot markers after a configuration

On ac05da1 every run passes, and sign-off's bench, coverage and mutant checks pass on the final bench. In ``lead_reset_sparse``, ``reset_slots`` and ``reset_missing_short`` the detector discards the first slot after the reset by the exception that *Interface and behaviour* states (credit 16, FIFO full, a header offered) and resumes at the next one. The bench accepts that only for the first slot start after a reset and only where the MF stream had ended at least 16 more bursts before its marker than there were Gram packets before its start, which it counts at the ports; whether the FIFO had filled first cannot be seen there, so that acceptance is looser than the rule. ``reset_lagging`` takes its expected words from the streams without its unmarked slots, because the reference model has no reset, so ``model/detector.py`` itself reports a mismatch on that one case folder.

Sign-off's coverage of the top reached 99.64% of lines and 99.29% of branches, and the only line of the four recovery modules not reached is the credit's saturation. Its mutant check caught 27 of 30 mutants. The one survivor in these modules is in the SINR FIFO's pair-field bypass, not in the recovery. Of 28 mutants of the recovery logic made by hand in a copy of the RTL, 16 were caught and 12 survive: they change when a packet is discarded (the bounds 17 and 2 moved by one, ``blocked`` ignored, no credit drop on a gap or a mismatching first RE, the drop of 16 after errors too) but not which slot resumes, or need a combiner that the bench does not have (an exactly level Gram stream at a reset with each burst after its packet). After an error the reference model now expects the detector to resume at the first matching slot start, where it had marked the slots within the 16-packet Gram lead as optional, so a design that skipped them would fail.

Layout
------

Run 116 was the top's first layout of the mended RTL (commit 041487f, with the partition of release 1.3), judged by sign-off on every check but the simulations, power, DRC and the frozen table. Every check it ran passed except the level check, since the partition had no run of its own in that build. The hold at FF, however, was +3.9 ps at ``u_mf_ingress.g_entry[1].value[35]``, under the top's goal of 5 ps::

   Startpoint: in_mf_data[35] (input port clocked by clk)
   ...
     0.2198 ^ u_gram_chain.g_tap[1].u_tap.skid_payload[31]$_DFF_P_/CLK
     0.0000    0.2198 v input external delay
   ...
     0.2494 ^ u_mf_ingress.g_entry[1].value[35]$_DFF_P_/CLK
     0.0039   slack (MET)

Sign-off times the port budgets against one register, the one nearest the mean at every corner, which here sat 17 ps before the registers' mean of 237.0 ps at FF. The flow's timer read every ingress port bit above its 9 ps floor, so the ECO stage's hold repair saw nothing to do there. The top's ECO round now repairs the ingress ports with a minimum input delay 6 ps earlier, for the repair alone (commit 1b2f2c0).

The next layout stopped in the clock stage: ``u_solver3``'s pin had no earlier tree net within reach and stood 6.7 ps after the mean at which the other pins were aimed, over the stage's 6 ps stop. After the other pins had moved it stood 3.5 ps after the four pins' mean, so the stop is now judged on the mean after the moves (same commit).

.. list-table:: The top on sign-off's timing (ps)
   :header-rows: 1

   * - run
     - layout
     - setup, SS
     - hold, FF
   * - release 1.5 (run 108)
     - release 1.5
     - +88.7
     - +7.9
   * - 116
     - RTL 041487f, release 1.5's flow
     - +22.1 (``out_ready`` to ``u_egress.issued[1]``, through two hold buffers)
     - +3.9 (``in_mf_data[35]``)
   * - 117
     - RTL ac05da1, ingress margin and pin stop
     - +100.4 (``u_egress.count[1]``)
     - +7.8 (``u_config.partition_map[158]``, scan input)

Run 117 ran only sign-off's slack and electrical checks. The release run on a clean checkout is run 118 (*Releases*, release 1.6).

Not done
--------

The partition's clock stage still aims its memories at 40 ps and does not read the memory clock table (*Design review*, row L3). The recovery was not run on a netlist in simulation beyond sign-off's own gate-level runs.
