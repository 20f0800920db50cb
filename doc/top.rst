Top level micro-architecture
============================

``mud_top`` takes the Gram and MF streams in at its west edge, checks and pairs them, sends each Gram packet and each RE along the band to the partition that the map names, and collects the solutions on a second bus that runs east to the reorder buffer and the egress registers. Every unit below is a module of its own under ``rtl/top/``. The ports, stream formats, the SINR code and the error rules are those of *Interface and behaviour*, and this document describes how the top implements them.

.. list-table:: Units
   :header-rows: 1

   * - unit
     - module
     - function
   * - reset pipeline
     - ``mud_top_reset``
     - three registers on ``rst_n``, stage 2 to the partitions, stage 3 to the top's own logic
   * - ingress registers
     - ``mud_top_ingress`` (``u_gram_ingress``, ``u_mf_ingress``)
     - three-entry buffers written straight from the ports, registered ready
   * - packet decoder
     - ``mud_top_decoder``
     - splits configuration and Gram packets, checks them, forwards matrix beats, pads cut packets
   * - configuration registers
     - ``mud_top_config``
     - map, layer count, noise scaling, configured flag
   * - SINR estimator
     - ``mud_top_sinr``
     - eight codes per Gram packet in a seven-stage pipeline
   * - SINR FIFO
     - ``mud_top_sinr_fifo``
     - 16 entries, one per accepted Gram packet
   * - ingress distributor
     - ``mud_top_distributor``
     - pairs bursts with packets, checks bursts, tags REs, runs the recovery state machine, drives the sticky flags
   * - ingress chains
     - ``mud_top_ingress_chain`` of four ``mud_top_tap`` (``u_gram_chain``, ``u_mf_chain``)
     - west-to-east buses with one tap above each partition
   * - result chain
     - ``mud_top_result_chain``
     - west-to-east merge of the four ``res_*`` ports, one result per cycle
   * - reorder buffer
     - ``mud_top_reorder``
     - 512 tags in ``u_rob_bank0`` and ``u_rob_bank1``, released in tag order
   * - egress registers
     - ``mud_top_egress``
     - three-entry FIFO and the ``out_*`` register

Normal operation
----------------

A beat on ``in_gram_*`` is written into ``u_gram_ingress`` and decoded in the next cycle. A configuration packet is staged and takes effect when its fourth beat has been checked. A Gram packet is accepted at its header if the SINR FIFO has room, its PRB index is looked up in the map, and its 16 matrix beats go into the Gram chain with the layer count and S that were in force at the header. The SINR estimator reads the diagonal entries from the chain's first register and writes the packet's entry into the SINR FIFO, where the distributor sees it eight cycles after the last beat was forwarded.

An RE on ``in_mf_*`` is written into ``u_mf_ingress``. The distributor pairs the first RE of a burst with the oldest unpaired entry of the SINR FIFO, checks ``in_mf_first`` and the slot number against it, and then issues 12 S REs, each with the next 9-bit tag, into the MF chain towards the entry's partition. The entry is marked paired when the burst's last tag has been issued.

Each partition returns solutions with their tags on the result chain. The reorder buffer writes each one into bank tag[0] at row tag[8:1] and sets the tag's valid flag. It releases tags in order, reads the word of every released tag that is not a padding RE, and passes it with the SINR codes of the burst at the head of the SINR FIFO to the egress FIFO. The entry is released after its 12 S tags.

.. list-table:: Latency in cycles of the top's own stages
   :header-rows: 1

   * - path
     - cycles
   * - ``in_gram_*`` or ``in_mf_*`` sampled to the decoder or distributor
     - 1
   * - decoder or distributor to the port of partition k
     - 2 + k
   * - last matrix beat forwarded to its SINR FIFO entry
     - 8
   * - ``res_*`` of partition k to the reorder buffer write
     - 5 - k
   * - valid flag set to the release decision
     - 1
   * - release to ``out_valid``
     - 3 (when ``out_ready`` was high)

Reset
-----

``mud_top_reset`` registers ``rst_n`` three times. Stage 2 drives ``rst_n`` of all four partitions, which register it once more, and stage 3 is the synchronous reset of every flop of the top, so both levels leave reset on the same edge. Every ready flop of the top (``in_gram_ready``, ``in_mf_ready`` and the four ``res_ready``) takes the AND of the port ``rst_n`` and the three stages into its next value. Ready therefore falls in the cycle after ``rst_n`` is first sampled low and rises at E3, and no transfer is accepted while any stage is asserted. Data registers that are qualified by a valid flag have no reset. The partition map is the only gated register with a reset value, so its clock gate is the only one that opens while stage 3 is asserted, and every other clock gate has its local reset tied low.

After reset the configuration is back at its reset values and unconfigured, the SINR FIFO, tags and reorder flags are empty, ``stat_reset`` is set, the other sticky flags are clear, and the distributor is in SYNC, with a credit of 0 and its lead register at after a reset.

Ingress registers
-----------------

Each ingress buffer has three entries. While ``port_ready`` is high, the port data is written into the next free entry through that entry's clock gate, with no logic between the port and the register. ``port_valid`` is registered on its own, and one cycle later the written entry is kept (committed) only if that sample was high. The consumer can pop a committed entry in the cycle in which it is committed.

Ready is computed without the consumer's pop of the same cycle, so the decoder's and distributor's decisions stay off the ready flop. With a committed entries and ready r in the current cycle, ready is high in the next cycle only if a + r <= 2. One entry is then always free for the beat that may be in flight, and the buffer still takes one beat per cycle when the consumer pops every cycle.

Packet decoder
--------------

.. list-table:: Decoder states
   :header-rows: 1

   * - state
     - entered
     - behaviour
   * - HEAD
     - after a packet
     - checks the header and accepts a good Gram header when the SINR FIFO has room, moves to CONFIG on a good configuration header, and discards a malformed packet through its next beat with last
   * - GRAM
     - Gram header accepted
     - forwards matrix beats 1 to 16 into the Gram chain
   * - PAD
     - last on matrix beat j < 16 of a forwarded packet
     - forwards zero beats j to 16 without reading the stream, so the partition always sees 16 beats
   * - CONFIG
     - configuration header
     - stages the map beats, applies the packet at beat 3
   * - DROP
     - malformed packet
     - discards through the next beat with last

A Gram header is good when its kind is 1, the PRB index is at most 132, S is 1 to 4 and last is low. A configuration header is good when its kind is 2, n is 1 to 8 and last is low. The map beats are staged in two 128-bit registers, and the configuration registers are written only when beat 3 arrives with last, so a cut configuration packet changes nothing. Bit 32 of a configuration header clears the sticky flags when that packet is applied, in stream order, and a flag set in the same cycle wins over the clear.

A packet found malformed while it is being forwarded has already reached its partition in part. It is completed with zero beats (PAD) or, when last is missing on beat 16, ends there as forwarded. It still gets its SINR FIFO entry, marked malformed, so that the distributor finds it at its place and discards it with padding REs like any other packet.

Every malformed packet sets ``stat_gram_error``. One that leaves no SINR FIFO entry (a bad header or a bad configuration packet) is a gap. The decoder counts the gaps since the last Gram header it accepted in two registers, a stop bit for any gap and a 5-bit count, saturating at 31, of those whose kind is 1. Only a gap of the Gram kind has a burst on the MF stream. The next accepted Gram header takes both into its SINR FIFO entry, and the registers restart from zero, so each gap stands ahead of the packet that follows it. Gaps with no Gram header after them stay in the registers until the distributor reaches them at the FIFO's tail, and the distributor clears them there. The decoder never holds the Gram stream for a gap.

Configuration registers
-----------------------

.. list-table:: Configuration registers
   :header-rows: 1

   * - register
     - bits
     - reset value
   * - partition map, PRB k in bits [2k+1:2k]
     - 266
     - PRB k to partition k mod 4
   * - active layers n
     - 4
     - 8
   * - noise scaling s
     - 16
     - 256
   * - configured
     - 1
     - 0

The map is looked up from the PRB index held with the accepted header, so the 133-way multiplexer lies between two registers. A configuration cannot change while a Gram packet is forwarded, because the decoder handles one packet at a time.

SINR estimator
--------------

.. list-table:: SINR pipeline
   :header-rows: 1

   * - stage
     - work
   * - 0
     - the forwarded beat in the Gram chain's first register, with its index
   * - 1
     - selects G[k][k].i on beats 2k+1 (k < 4) and 2k+2 (k >= 4), zero when k >= n or the value is not positive
   * - 2
     - the 16 rows of v s, reduced to four by carry-save adders
   * - 3
     - four rows to two
   * - 4
     - adds the low 16 bits of the two rows
   * - 5
     - adds the high 15 bits with the carry, giving the 31-bit product P
   * - 6
     - code = 8 h + the three bits below the leading one h, 0 when P = 0
   * - 7
     - collects the codes and, on the last beat, writes the SINR FIFO entry unless the packet was cut

The noise scaling is read from the configuration register at stage 2 rather than held with the packet. A configuration packet has four beats, so a new scaling takes effect at least four cycles after the last diagonal of the packet before it has passed stage 2. P = 0 (s = 0) gives code 0, which the specification leaves open.

SINR FIFO
---------

.. list-table:: SINR FIFO entry, 80 bits
   :header-rows: 1

   * - bits
     - field
     - read by
   * - [63:0]
     - codes, layer k in [8k+7:8k]
     - reorder buffer
   * - [66:64]
     - S
     - distributor, reorder buffer
   * - [67]
     - first of slot
     - distributor, reorder buffer
   * - [69:68]
     - slot number
     - distributor
   * - [71:70]
     - partition
     - distributor
   * - [72]
     - well formed
     - distributor
   * - [73]
     - accepted after a configuration packet since the last reset
     - distributor
   * - [74]
     - gaps ahead of this packet
     - distributor
   * - [79:75]
     - gaps of the Gram kind ahead of this packet, saturating at 31
     - distributor

Each entry is a register behind its own clock gate. Three 5-bit pointers walk the entries: write, pair (the oldest entry neither paired with a burst nor discarded) and head (the oldest entry whose burst is not yet released). A Gram header is accepted only while the count of entries from head to write plus the packets still being forwarded or estimated (at most two) is below 16. A Gram packet therefore holds its entry from acceptance until its last tag is released, and the Gram stream runs at most 16 packets ahead of the oldest burst in the reorder buffer.

This bound also keeps every partition's 32-entry Gram ring from filling. A ring entry is freed when its burst's last RE finishes in the partition, which is before that RE's result reaches the reorder buffer, so a ring holds no more packets than the SINR FIFO, in which every packet sent to a partition has an entry. The rings therefore need no credit count of their own, and ``gram_ready`` stalls only the Gram chain.

Ingress distributor
-------------------

.. list-table:: Distributor modes
   :header-rows: 1

   * - mode
     - behaviour
     - leaves to
   * - RUN
     - pairs and issues bursts, checks every RE
     - PAD or SYNC on a burst error, SYNC at a malformed packet's place in pairing order
   * - PAD
     - issues zero REs with the drop flag up to the 12 S-th tag of the burst at the pair pointer, then advances the pair pointer
     - SYNC after the last padding tag
   * - SYNC
     - compares the packet at the pair pointer with a held marker, or discards it on the credit
     - RUN on a match, PAD to discard the packet

In PAD and SYNC the distributor discards each MF RE that lacks ``in_mf_first`` and holds one that has it. The decoder goes on accepting Gram packets as far as the SINR FIFO has room, so the Gram stream never waits for a marker, and the MF stream waits only while its marker is held against a packet that has not yet arrived. Every Gram packet that leaves the pair pointer without a burst is discarded through PAD, so each partition still sees 12 S REs for each ring entry, and the top drops their results. The rules for the comparison and the credit are those of *Interface and behaviour*, section Resynchronization.

.. list-table:: Recovery registers of the distributor
   :header-rows: 1

   * - register
     - bits
     - meaning
   * - credit
     - 6, signed, saturating at -32 and 31
     - MF bursts ended (REs with ``in_mf_last`` discarded) less packets discarded at the pair pointer, and less gaps of the Gram kind that pairing has reached, from the start of the recovery
   * - lead
     - 2
     - after a reset (set by reset), level (set when the distributor resumes or leaves RUN) or lagging (set when a first-of-slot packet is discarded as overdue after a reset, as the credit drops by 16). After a reset it selects the bounds 17, or 16 with lowered added back while the decoder has a header and the FIFO has no room, for an overdue first-of-slot packet, and reads a difference of 3 against a packet that is not first of slot as the marker behind. Lagging reads a difference of 2 as the head packet behind, and discards a head packet that is not first of slot at a credit of 0 with lowered added back while the decoder has a header and the FIFO has no room, and a first-of-slot one too while marked is low.
   * - settled
     - 1
     - the gaps of the entry at the pair pointer have taken effect, cleared when the pair pointer advances
   * - lowered
     - 5, saturating at 31
     - credit taken for gaps of the Gram kind from the reset until the distributor resumes, added back to the credit for the bounds that apply while the FIFO is full
   * - marked
     - 1
     - a marker has been compared at the pair pointer since lead was set to lagging
   * - doubted
     - 1
     - a marker was discarded in step with its first-of-slot packet, so the next held marker discards the packet at the pair pointer at every difference but 0; cleared when a held marker is discarded, when the distributor resumes, or when the next marker is first compared at a negative credit
   * - seen
     - 1
     - the held marker has been compared at the pair pointer, cleared when it is discarded or the distributor resumes

The Gram side and the MF side of an error are kept apart. A burst error changes the mode at the RE where it is found, and the Gram packets already accepted stay in the SINR FIFO to be paired or discarded in turn. A malformed packet that reached its partition keeps its FIFO entry, marked malformed, and the distributor enters SYNC when that entry reaches the pair pointer. A gap travels in the entry of the Gram packet after it. When that entry reaches the pair pointer with its stop bit set and settled low, the distributor first lets its gaps take effect, in one cycle of its own: the credit drops by the count of Gram-kind gaps, since each of their bursts will end without a packet, settled is set, and in RUN the distributor enters SYNC. The entry is then paired, compared or discarded as any other. Gaps that no Gram header follows take effect in the same way once no burst is open, every accepted entry has left the FIFO and no entry is pending, and the decoder clears its gap registers in that cycle. A burst error before a gap's place leaves the gap in its entry.

.. list-table:: Burst checks in RUN, RE number i of a burst of N = 12 S
   :header-rows: 1

   * - condition
     - action
   * - i = 0, entry first of slot, RE with ``in_mf_first`` and another slot
     - burst error, not started, entry and RE discarded, entry through PAD (credit -1), doubted set
   * - i = 0, ``in_mf_first`` differs from the entry
     - burst error, not started, entry discarded through PAD (credit -1), RE left for SYNC
   * - i > 0 with ``in_mf_first``
     - burst error, padding from i, RE held as a marker, to PAD
   * - ``in_mf_last`` with i < N - 1
     - RE issued, burst error, padding from i + 1, to PAD
   * - i = N - 1 without ``in_mf_last``
     - RE issued, burst error, to SYNC
   * - i = N - 1 with ``in_mf_last``
     - RE issued, entry paired

A tag is issued only while fewer than 512 are outstanding. Issues are counted into the outstanding count one cycle late, and the bound allows for the issue not yet counted. Released tags come back from the reorder buffer one cycle after their release.

Ingress chains
--------------

Each chain has four taps, one in the band above each partition, and the decoder's or distributor's output register as its first stage. A tap is a two-entry register slice: the main entry drives the partition's ports and the next tap's input, and the skid entry takes the beat that arrives in the cycle in which the main entry cannot move. Every valid and data output and every ready towards the west is a register. The partition's ``gram_ready`` or ``mf_ready`` is the only signal that enters logic before a register: it frees the main entry and enables its clock gate. A beat is offered to partition k when its destination is k, and passed east otherwise.

.. list-table:: Gram chain payload, 136 bits
   :header-rows: 1

   * - bits
     - partition port
   * - [127:0]
     - ``gram_data``
   * - [131:128]
     - ``gram_layers``
   * - [134:132]
     - ``gram_symbols``
   * - [135]
     - ``gram_last``

The MF chain carries ``mf_data`` in [255:0] and ``mf_tag`` in [264:256]. The top holds every partition's ``gram_flush`` low, because the recovery discards packets with padding REs and never empties a ring.

Result chain
------------

The result chain never stalls, so each partition offers a result only in its own slots. A chain register above partition k holds, in cycle c, the slot that was at the west end in cycle c - k, and the slot that was at the west end in cycle c belongs to partition c mod 4. ``res_ready`` of partition k is therefore high in the cycles c with c mod 4 = 2k - 2 (mod 4), each partition gets one slot in four, and the chain carries up to one result per cycle. ``res_data`` and ``res_tag`` are written into a capture register at the tap through a clock gate that ``res_ready`` opens, and ``res_valid`` is registered on its own, so no logic lies between a partition's outputs and the top's registers. An assertion checks that a captured result always meets an empty slot.

Reorder buffer
--------------

.. list-table:: Reorder buffer state
   :header-rows: 1

   * - item
     - size
     - meaning
   * - ``u_rob_bank0``, ``u_rob_bank1``
     - 256 x 256 each
     - solution of tag t at row t[8:1] of bank t[0]
   * - valid flags
     - 512 flops
     - result of the tag has been written
   * - drop flags
     - 512 flops
     - the tag is a padding RE, set one cycle after its issue
   * - head
     - 9 bits
     - oldest tag not yet released
   * - row of each bank
     - 2 x 8 bits
     - row of the first tag at or after the head in that bank

The release decision looks up the flags one cycle ahead. In every cycle the flags of the head and of the tag after it are read into two registers, each bank at its own row, so that no adder lies in front of the 256-way multiplexers. In the next cycle the decision uses the second register if a tag was released in the cycle before and the first otherwise. A flag set in the cycle of the look-up is seen one cycle later. The flags of a released tag are cleared, and the tag is returned to the distributor, one cycle after the release, which keeps the wide decode off the release decision. The tag cannot be issued again before then.

A tag is released when its valid flag is set and, unless it is a padding RE, when its bank is not written in that cycle and the egress FIFO has room. A padding tag is released without a read and produces no word. The count of released tags of the head burst is compared with 12 S - 1, where the last index of the next burst is prepared a cycle early so that the FIFO look-up stays out of the release loop. The word of the burst's first tag carries ``out_first`` when the entry is first of slot.

Egress registers
----------------

A read is issued in the release cycle, the bank's output is written into one of three FIFO entries one cycle later, and the ``out_*`` register loads from the FIFO. The reads in flight and the words in the FIFO never exceed three, so a read is issued only while fewer than three are counted, and the egress runs at one word per cycle except in a cycle in which a result is written into the bank of the next word. ``out_ready`` is the only input of the top that enters logic before a register: it decides whether the ``out_*`` register loads the next word, because a valid/ready stream without ready latency cannot hold its word otherwise.

Where requests meet
-------------------

.. list-table:: Shared resources
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - reorder bank t[0]
     - result write and release read in one cycle
     - the write goes first, and the read and its release wait a cycle
   * - MF chain first register
     - a burst's RE and a padding RE
     - cannot meet: padding is issued only in PAD, when no RE is issued from the stream
   * - result chain slot
     - results of two partitions
     - cannot meet: every slot belongs to one partition
   * - valid flag of tag t
     - set by a result and clear by a release
     - cannot meet: a tag is released only after its result, and returns only after its flags are cleared
   * - drop flag of tag t
     - set by a padding issue and clear by a release
     - cannot meet: a tag is issued again only after the clear
   * - SINR FIFO entry
     - write of a new packet and read by the distributor or the reorder buffer
     - a new packet is written only into a free entry, the pair fields take a written entry straight from the write, and the order between pairing and release is free
   * - configuration registers
     - apply and the SINR stage that reads the scaling
     - a new configuration takes effect from the next Gram packet, as argued above
   * - ingress entry
     - write of a beat and pop by the consumer
     - the beat in flight is always written into a free entry
   * - stat flags
     - set and clear by a configuration packet in one cycle
     - set wins

Clock gates and assertions
--------------------------

Every register of more than a few bits that is loaded only on an event sits behind a ``mud_clock_gate`` with ``scan_en`` as its test enable: the ingress entries, the decoder's staging, header and output registers, the map, the SINR stages and FIFO entries, the main and skid entries of every tap, the result captures and chain registers, the reorder side band and the egress FIFO entries and register.

.. list-table:: Assertions
   :header-rows: 1

   * - module
     - property
   * - ``mud_top``
     - no ready output is high while a reset stage is asserted
   * - ``mud_top_ingress``
     - no beat is committed into a full buffer, no pop from an empty one
   * - ``mud_top_sinr_fifo``
     - no write into a full FIFO, reservations and entries never exceed 16, pair and release never pass the write and pair pointers
   * - ``mud_top_distributor``
     - outstanding tags never exceed 512, no tag returns while none is outstanding, the pair pointer advances only over a written entry
   * - ``mud_top_result_chain``
     - a captured result always meets an empty slot
   * - ``mud_top_reorder``
     - no tag is written twice
   * - ``mud_top_egress``
     - no word is written into a full FIFO

Points settled here
-------------------

The slot number has two bits. No Gram packet leaves the SINR FIFO unseen. The credit keeps the packet at the pair pointer within 16 packets ahead of the MF stream after a reset and two after an error, and a missing marker is found within 17 bursts, so the rule on the slot difference resolves the distance while every slot carries at least six Gram packets. A real slot carries 399, and test cases with shorter slots must respect that minimum around an error.

Padding REs are sent to the partition so that its pairing of 12 S REs per packet is kept, and the top drops their results. A partition sees only whole 16-beat packets, because the top completes every cut packet that it had started to forward. Discarding a packet takes 12 S cycles of the MF chain, and in SYNC a packet that is not first of slot is discarded only against a held marker or for a burst that the MF stream has ended, so recovery runs at the pace of the MF stream.

The clear bit of a configuration packet acts when that packet is applied, in stream order, which can be up to 16 Gram packets ahead of the pairing. A burst error that is found later on an earlier packet therefore still sets ``stat_burst_error``.

The reset values of the map, n and s are held as the specification gives them. They apply only to Gram packets accepted before a configuration packet, which the recovery always discards.

Layout pictures
---------------

The ``pictures`` target draws these views of the top. The placed view is drawn from the placed DEF and the others from the routed DEF. Clock nets are yellow, and the supply layers are M5 light blue, M6 magenta, M7 red, M8 blue and M9 yellow.

- ``images/mud_top_placed.png`` shows the placed top, 800 pixels wide, with the outlines of the four partitions and both reorder macros and the top's standard cells as a blue shade, drawn at 0.1 um a pixel and averaged down. No cell lies below the band.
- ``images/mud_top_routed.png`` shows the routed top at the same scale, with the signal and clock wires of every layer as a shade in their layers' colours.
- ``images/mud_top_head.png`` shows the whole top, 600 pixels wide, with the four partitions, the reorder macros, the keep-out and the band's cells in blue.
- ``images/mud_top_band.png`` shows the band's full height over 100 um of its width around the monitor keep-out, with the placed cells in grey and the clock nets.
- ``images/mud_top_reorder.png`` shows the east end of the band from x = 380 um and y = 200 um, at 0.2 um a pixel: ``u_rob_bank0`` and ``u_rob_bank1`` upright, facing each other across the 20.52 um channel that holds the egress cells, the signal and clock wiring on M1 to M6, and the top of ``u_solver3`` below them with the empty strip to its east.
- ``images/mud_top_clock.png`` shows the top's clock tree over the whole die, with its placed cells in blue. The path from the ``clk`` port through the tree and its buffer chain to each reorder memory's clock pin is drawn over it in magenta and labelled with the memory, and the paths to the ingress clock gates are drawn in green, each traced back stage by stage from the sink's pin in the routed layout.
- ``images/mud_top_grid.png`` shows the M7 straps and the M8 and M9 mesh over the whole die.
