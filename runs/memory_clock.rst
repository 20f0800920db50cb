Memory clock, ingress lead and partition pins (runs 97 to 106)
===============================================================

Release 1.4's top clocked both reorder memories about 27 ps after its registers' mean arrival at SS, where release 1.3's had clocked them 42 ps ahead, with the same clock script. *Clock paths of the top, release 1.3 against release 1.4* traces the cause to the memory chains: the stage chose a source net from placement estimates and a fixed 30 ps a buffer, and never timed what it built. The miss set the top's worst hold at FF (+5.9 ps at ``u_rob_bank0`` ``wd_in[13]``), 152 delay cells on the write data and the late end of the flat skew. The same trace found the ingress registers about 5 ps later against the mean than in release 1.3, through one more stage ahead of their clock gates.

*Architecture and floorplan*, section Clock, now gives each level's memories a lead of 30 ps over the registers' mean at SS, within 10 ps after routing on sign-off's parasitics, and the subsections Memory clock and Ingress and partition pins give the arguments. This record gives the trials that led to the top's stages. Every figure is from sign-off's timing of the top (``--only timing``) and the flat check with the partition of run 86, whose layout is release 1.3's. Every arrival at a memory clock pin rests on the typical-only SRAM view and is an estimate.

The check
---------

``check-memory-clocks`` (*Project checks*, section Memory clocks) was run on the sign-off runs of releases 1.3 and 1.4 (run 97) before any layout:

.. list-table:: Memory clock check on earlier releases, SS (ps)
   :header-rows: 1

   * - layout
     - registers' mean
     - ``u_rob_bank0``, ``u_rob_bank1``
     - miss against a lead of 30 ps
     - verdict
   * - top, release 1.3 (run 74)
     - 369.16
     - 327.10, 327.93
     - -12.06, -11.23
     - FAIL
   * - top, release 1.4 (run 86)
     - 377.68
     - 404.33, 405.28
     - +56.64, +57.59
     - FAIL, and ``u_gram_ingress`` entries 0 to 2 after the mean at SS, all six entries at FF
   * - partition, releases 1.3 and 1.4 (run 86)
     - 229.35
     - five memories at 193.20 to 204.07
     - -6.14 to +4.73
     - PASS

The partition's memories land within the tolerance, so its layout and GDS (2f32f7d31203) stay those of release 1.3.

Trials
------

Each trial laid out the top again from its placement, which no change touched, with an empty edit list. The hold buffers are those of the cell mix check (``holdN`` cells and every ``HB`` cell), and the flat figures add the partition's 689 four times.

.. list-table:: Top trials against release 1.4 (ps, hold buffers)
   :header-rows: 1

   * - run
     - change
     - setup SS
     - hold FF, top / flat
     - memory miss
     - ingress lead SS
     - hold buffers top / flat
     - flat skew SS
   * - 86
     - release 1.4
     - +91.1
     - +5.9 / +5.9
     - +56.6, +57.6
     - -2.6 to +0.9
     - 1,154 / 3,910
     - 85.3
   * - 98
     - chains timed on placement, lead 30 ps
     - +75.3
     - +8.7 / +8.7
     - -8.5, -7.4
     - -0.3, +1.2 (unit means)
     - 1,102 / 3,858
     - 86.8
   * - 99
     - and the six ingress gates moved one by one, 25 ps on placement
     - +91.2
     - +6.7 / +6.3
     - +5.6, +8.2
     - +22.2, +25.1 (unit means)
     - 812 / 3,568
     - 87.0
   * - 100
     - and the partition pins balanced
     - +78.1
     - +7.5 / +6.9
     - +5.0, +5.5
     - +18.6, +21.1 (unit means)
     - 1,044 / 3,800
     - 84.5
   * - 101
     - and the ECO stage's trim, gates moved by unit, 28 ps
     - +79.9
     - +6.6 / +6.6
     - +4.7, +0.7
     - +21.9 to +24.4
     - 992 / 3,748
     - 80.2
   * - 102
     - ingress 24 ps
     - +76.5
     - +6.2 / +6.0
     - +3.5, +0.6
     - +17.0, +24.3 (unit means)
     - 911 / 3,667
     - 85.3
   * - 103
     - ingress 32 ps
     - +97.5
     - +7.4 / +7.2
     - +4.8, +0.6
     - +24.3, +28.5 (unit means)
     - 1,048 / 3,804
     - 82.9
   * - 104
     - run 101 with no hold repair behind the tree
     - +78.8
     - +7.9 / +7.7
     - +5.4, +1.6
     - +22.6 to +24.9
     - 860 / 3,616
     - 79.4
   * - 105
     - run 101 with a hold margin of 5 ps behind the tree
     - +71.8
     - +8.3 / +8.3
     - +5.8, +2.0
     - +22.8 to +25.5
     - 947 / 3,703
     - 80.5
   * - 106
     - run 104 with an ingress lead of 13 ps
     - +88.7
     - +7.9 / +8.3
     - +3.3, +2.4
     - +12.0 to +14.6
     - 839 / 3,595
     - 81.4

Run 98 showed the stage's first fault. Timed on placement parasitics the chains were within 1 ps of the aim, and sign-off read them 8 ps early. The stage now seeds its choice 8 ps later, and in run 101 the ECO stage began to trim the chains on the routed layout. There the flow's extraction read each memory's lead within 0.5 ps of sign-off's (run 100: 25.4 and 24.7 ps against sign-off's 25.0 and 24.5 ps).

Runs 99 to 103 moved the ingress registers ahead of the mean. Each picosecond of lead took hold from the port bits and gave it to ``u_distributor.out_payload``, which took about 250 delay cells at every lead over 18 ps. Moved one by one, gates that shared a source net pulled each other off their aim, and the stage did not converge at 5, 10, 20, 25, 30 and 35 ps (runs not numbered). Moved three at a time, by unit, it converged from 13 to 32 ps, though not at 18 ps.

Run 100 balanced the partitions' clock pins. ``u_solver1``'s pin had been 7 to 9 ps ahead of the others, and its memories set the early end of the flat skew (348.0 ps at ``u_context.u_ctx_x``). After the move the early end was ``u_solver2``'s same memory, 5.6 ps later, and the skew fell below release 1.4's.

Runs 101, 105 and 104 differ only in the hold margin of the repair behind the tree: 10, 5 and 0 ps. The repair on placement estimates added cells that the two rounds on the global routes did not need. With no margin the top took 132 hold buffers fewer than with 10 ps, and sign-off's worst hold at FF rose from +6.6 to +7.9 ps. Run 106 then took the ingress lead down to 13 ps, where the trade cost least, and met every goal of the release without an edit: top hold at FF +7.9 ps (goal +7.8), flat +8.3 ps (goal +7.9), 839 hold buffers at the top (goal 843) and 3,595 flat (goal 3,599), and a flat skew of 81.4 ps (goal 85.3).

Top edits
---------

Release 1.4's 14 edits were applied to run 106's base. The metal-only stage stopped on its own setup bound: six ingress end points fell by more than 5 ps to below 200 ps (``u_mf_ingress.g_entry[0].value[92]/D`` from 304.7 to 178.3 ps at SS). Run 106 meets the hold goals without them, so the list is empty, and the final layout is the base.

Not checked
-----------

The stage's offsets were measured on the trials of this release and releases 1.3 and 1.4 only. The ingress lead was tried at 13, 24, 28 and 32 ps by unit, and the optimum between them was not searched. The hold buffer goals are met by 4 cells at the top and 4 flat, so a small change of the layout can cross them. The partition pins were judged only through the flat skew. Mode ``shift`` and corner TT were read only as sign-off's timing reports them.
