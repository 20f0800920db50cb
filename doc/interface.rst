Interface and behaviour
=======================

Jungfrau-MUD solves the regularized MMSE-IRC system G x = b for every data resource element (RE) of one 50 MHz carrier by conjugate gradient (CG), for up to eight layers. This document defines what is seen at the ports of ``mud_top`` and of its partition ``mud_solver``: the streams, the number formats and the exact arithmetic, the order of results, the reset and the error handling. The reference model in ``model/`` implements the same rules bit for bit.

The design has one clock, ``clk`` at 983.04 MHz, and one synchronous active-low reset, ``rst_n``. Every signal is sampled on the rising edge of ``clk``.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``clk``
     - in
     - 1
     - clock, 983.04 MHz in mode ``func``, 100 MHz in mode ``shift``
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``in_gram_data``
     - in
     - 128
     - Gram and configuration stream beat
   * - ``in_gram_valid``
     - in
     - 1
     - beat valid
   * - ``in_gram_last``
     - in
     - 1
     - last beat of a packet
   * - ``in_gram_ready``
     - out
     - 1
     - beat accepted when valid and ready are both high
   * - ``in_mf_data``
     - in
     - 256
     - matched-filter vector b of one RE
   * - ``in_mf_valid``
     - in
     - 1
     - RE valid
   * - ``in_mf_first``
     - in
     - 1
     - first RE of a slot
   * - ``in_mf_last``
     - in
     - 1
     - last RE of a burst
   * - ``in_mf_slot``
     - in
     - 2
     - slot number, read with ``in_mf_first``
   * - ``in_mf_ready``
     - out
     - 1
     - RE accepted when valid and ready are both high
   * - ``out_data``
     - out
     - 320
     - solution and SINR codes of one RE
   * - ``out_first``
     - out
     - 1
     - first RE of a slot
   * - ``out_valid``
     - out
     - 1
     - word valid
   * - ``out_ready``
     - in
     - 1
     - word taken when valid and ready are both high
   * - ``stat_gram_error``
     - out
     - 1
     - sticky: a malformed packet was seen on the Gram stream
   * - ``stat_burst_error``
     - out
     - 1
     - sticky: an MF burst did not match its Gram packet
   * - ``stat_reset``
     - out
     - 1
     - sticky: the detector was reset
   * - ``stat_resync``
     - out
     - 1
     - live: the streams are being discarded up to a common slot marker
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs

All three streams are valid/ready streams. A beat is transferred in a cycle in which valid and ready are both high. Valid must not depend on ready, and data and sideband must stay stable while valid is high and ready is low. Valid and ready may fall without a transfer.

Number formats
--------------

Every complex value is a pair of two's complement 16-bit numbers, I in the lower half and Q in the upper half of its 32-bit field. Gram entries, MF vectors and solutions use 12 fractional bits, so 4096 stands for 1.0 and the range is -8.0 to just under 8.0.

.. list-table::
   :header-rows: 1

   * - item
     - bits
     - fractional bits
     - signed
   * - Gram entry G[i][j], I and Q
     - 16
     - 12
     - yes
   * - MF vector b[k], solution x[k], residual r[k], direction p[k], I and Q
     - 16
     - 12
     - yes
   * - product q = G v, I and Q
     - 24
     - 12
     - yes
   * - noise scaling s
     - 16
     - 0
     - no
   * - SINR code
     - 8
     - 3 (a base-2 logarithm)
     - no

In a 128-bit Gram beat, entry c (0 to 3) lies in bits [32c+31:32c]. In a 256-bit vector, layer k (0 to 7) lies in bits [32k+31:32k]. In the 320-bit egress word, layer k lies in bits [40k+39:40k]: I in [40k+15:40k], Q in [40k+31:40k+16] and the SINR code in [40k+39:40k+32].

Gram stream
-----------

The Gram stream carries two kinds of packet. The first beat of every packet is a header, and its bits [127:124] give the kind. ``in_gram_last`` is high on the last beat of a packet and low on every other beat.

.. list-table:: Gram packet, kind 1, 17 beats
   :header-rows: 1

   * - beat
     - bits
     - field
   * - 0
     - [127:124]
     - kind, 4'h1
   * - 0
     - [7:0]
     - PRB index, 0 to 132
   * - 0
     - [10:8]
     - symbols S in this group, 1 to 4
   * - 0
     - [11]
     - first of slot
   * - 0
     - [13:12]
     - slot number
   * - 1 to 16
     - [127:0]
     - row (beat - 1) / 2 of G, columns 0 to 3 in odd beats and 4 to 7 in even beats

.. list-table:: Configuration packet, kind 2, 4 beats
   :header-rows: 1

   * - beat
     - bits
     - field
   * - 0
     - [127:124]
     - kind, 4'h2
   * - 0
     - [3:0]
     - active layers n, 1 to 8
   * - 0
     - [31:16]
     - noise scaling s
   * - 0
     - [32]
     - clear the sticky flags ``stat_gram_error``, ``stat_burst_error`` and ``stat_reset``
   * - 1 to 3
     - [127:0]
     - PRB-to-partition map, two bits per PRB: PRB k in bits [2k+1:2k] of {beat 3, beat 2, beat 1}

Header bits not listed are reserved and ignored. A packet is malformed when its kind is neither 1 nor 2, when ``in_gram_last`` comes on any beat but the last, when it does not come on the last, when a PRB index exceeds 132, when S is 0 or above 4, or when n is 0 or above 8. A malformed packet sets ``stat_gram_error`` and is discarded up to and including its next beat with ``in_gram_last``.

A configuration packet takes effect from the next Gram packet. Each Gram packet carries the layer count and map entry that apply to it, so work already accepted is not affected. After reset the map is round robin (PRB k to partition k mod 4), n is 8 and s is 256, but the detector does not solve until it has accepted a configuration packet (see Resynchronization).

MF stream and bursts
--------------------

For each PRB and symbol group, the combiner sends one Gram packet and then the PRB's burst of 12 S REs on the MF stream: subcarriers 0 to 11 in ascending order and, for each subcarrier, the S symbols of the group. The detector pairs bursts with Gram packets in order. ``in_mf_last`` must be high on exactly the 12 S-th RE of a burst, and ``in_mf_first`` must be high on the first RE of a burst exactly when its Gram packet has the first-of-slot flag, with ``in_mf_slot`` equal to that packet's slot number. Any other combination is a burst error.

The Gram stream may run ahead of the MF stream by up to 16 Gram packets (the depth of the SINR FIFO). It never needs to wait for the MF stream otherwise, and the MF stream waits only for its own Gram packet and for room in the partition of its PRB.

The MF stream can run ahead of the egress by the REs that the detector holds for one partition. Each partition holds up to 64 REs in its context store, and the registers on the way to it hold a few more (table). An RE leaves the context store when its slot is released (*Solver partition*, section Context store), so a partition holds no RE once every RE sent to it has left the egress. From then on, and as long as their Gram packets have been accepted, the detector takes the number of REs in the table for that partition, none of them waiting more than 16 cycles with ``in_mf_valid`` high and ``in_mf_ready`` low. The next RE waits until a slot of that partition is released, which is never before the first result of those REs has been read.

.. list-table:: REs taken for an empty partition before the MF stream waits
   :header-rows: 1

   * - partition
     - context store
     - registers in front (ingress 3, distributor 1, 2 in each tap from the west end up to its own, port 1)
     - REs taken
   * - ``u_solver0``
     - 64
     - 7
     - 71
   * - ``u_solver1``
     - 64
     - 9
     - 73
   * - ``u_solver2``
     - 64
     - 11
     - 75
   * - ``u_solver3``
     - 64
     - 13
     - 77

Arithmetic
----------

Layers k >= n are inactive. The detector replaces G[i][j] by 0 where i >= n or j >= n and b[k] by 0 where k >= n, so x[k] and the SINR code of an inactive layer are 0.

Each symbol of a burst forms a chain that walks the 12 subcarriers in order. An RE starts from x0 = the solution of the same chain's previous subcarrier, and from x0 = 0 at subcarrier 0. Then:

.. code-block:: text

   q  = mv(G, x0)
   r[k] = sat16(b[k] - q[k])        for k = 0..7, I and Q separately
   p  = r
   rr = norm(r)
   x  = x0
   repeat 2 times:
       q  = mv(G, p)
       d  = sum over k of (p[k].i * q[k].i + p[k].q * q[k].q)
       if d > 0:
           alpha = fdiv(rr, d)
           x[k] = sat16(x[k] + fscale(alpha, p[k]))
           r[k] = sat16(r[k] - fscale(alpha, q[k]))
           rr_new = norm(r)
           beta = fdiv(rr_new, rr)
           p[k] = sat16(r[k] + fscale(beta, p[k]))
           rr = rr_new
       else:
           p = r
   the solution is x

All integer operations are exact unless a step below says otherwise.

``mv(G, v)[i]``
  The complex sum over j of G[i][j] v[j], with (a + jb)(c + jd) = (ac - bd) + j(ad + bc), computed exactly, then rounded to 12 fractional bits by adding 2^11 and shifting right arithmetically by 12, then saturated to 24 bits, I and Q separately.

``norm(v)``
  The sum of the squares of the 16 components of v, exact (at most 35 bits, unsigned).

``sat16``, ``sat24``
  Saturation to the signed range of that width.

``fdiv(a, b)``, for a >= 0 and b > 0
  A floating-point quotient m 2^e with a 16-bit mantissa m. If a = 0 the result is 0 (m = 0). Otherwise, with la and lb the bit lengths of a and b:

  .. code-block:: text

     ma    = floor(a * 2^(16 - la))            in [2^15, 2^16)
     mb    = floor(b * 2^(16 - lb))            in [2^15, 2^16)
     recip = floor((2^32 - 1) / mb)            in [2^16, 2^17)
     prod  = ma * recip                        in [2^31, 2^33)
     if prod >= 2^32:  m = floor(prod / 2^17), e = la - lb - 15
     else:             m = floor(prod / 2^16), e = la - lb - 16

``fscale(f, v)``, for f = m 2^e and a signed integer component v (16 or 24 bits)
  t = m v, exact. If e >= 0 the result is t 2^e. If e < 0 the result is floor((t + 2^(-e-1)) / 2^(-e)), that is t rounded half up at bit -e. The result is exact before the sat16 that follows, so an implementation may saturate it to any width of 18 bits or more.

The quotients are dimensionless because rr and d both carry 24 fractional bits. The reciprocal of rr does not depend on the products, so it can be formed while the lanes compute mv(G, p). A zero or negative d (for example b = 0, or G not positive definite) leaves x and r unchanged and sets p = r.

SINR codes
----------

For each Gram packet the top forms eight SINR codes from the diagonal of G and the noise scaling s in force. For an active layer k with v = G[k][k].i > 0, the product P = v s is at most 31 bits. With h the index of the highest set bit of P, the code is 8 h plus the three bits of P below bit h (shifted in as zeros where h < 3), so the code is 8 log2(v s) to within one step of 0.75 dB. The code is 0 for v <= 0 and for an inactive layer. Every RE of the PRB and group carries the same eight codes.

Egress
------

The egress returns one word for each accepted RE, in the order in which the REs arrived on the MF stream. ``out_first`` is high on the word of the first RE of each slot. REs discarded by the error handling produce no word.

Reset
-----

Reset is synchronous. ``rst_n`` enters a pipeline of three registers in the top. The third stage resets the top's own logic, and the second stage is sent to each partition, which registers it once more, so every flop of both levels sees reset on the same edge, three cycles after ``rst_n`` is sampled low. A reset of one cycle is a full reset.

.. list-table::
   :header-rows: 1

   * - edge (rising, counted from the first at which ``rst_n`` is sampled high)
     - event
   * - E0
     - first reset stage deasserts
   * - E2
     - every flop of both levels leaves reset
   * - E3
     - ``in_gram_ready`` and ``in_mf_ready`` may rise (registered outputs)
   * - E4
     - first transfer on either input stream can be accepted

Every ready output of both levels is low in every cycle in which a reset stage behind that port is asserted: ``in_gram_ready`` and ``in_mf_ready`` while any of the three stages is, a partition's ``gram_ready`` and ``mf_ready`` while its own registered stage is or ``rst_n`` is sampled low. A partition sees only stage 2, so its ready may be high in the first cycle of a reset; a transfer at that edge is cleared on the next edge on both sides. A reset clears the reorder buffer, the SINR FIFO, the configuration (back to its reset values, not yet configured), every partition's Gram ring and context store state, and sets ``stat_reset``. It clears ``stat_gram_error`` and ``stat_burst_error``. Results in flight are lost and produce no egress word. The detector then resynchronizes as below. The combiner is not expected to be reset with it. After a reset the decoder reads the next beat as a header, so the rest of a packet cut by the reset is decoded as packets of its own and may set ``stat_gram_error``.

Resynchronization
-----------------

The detector is in resynchronization after a reset and after every error, and ``stat_resync`` is high meanwhile. Both streams keep moving. The Gram stream is accepted as in normal operation, as far as the 16-entry SINR FIFO allows, and configuration packets take effect as usual. The MF stream is discarded RE by RE, except that an RE with ``in_mf_first`` (a marker) is held. Gram packets leave the FIFO in stream order, each either paired with its burst or discarded, and the oldest one that has been neither is the head packet. A discarded packet is completed in its partition with 12 S padding REs, whose results produce no word.

The head packet and a held marker are compared by slot number. Every Gram packet carries the number of its own slot. Let g be the slot number of the next first-of-slot packet from the head on, which is the head packet's own number when the head packet is first of slot and one more otherwise, and let m be the marker's number.

.. list-table:: Marker held, d = (g - m) mod 4
   :header-rows: 1

   * - d
     - head packet
     - action
   * - 0
     - first of slot, well formed and accepted after a configuration packet since the last reset
     - the detector resumes, and the burst is paired with the head packet
   * - 0
     - first of slot, malformed or accepted before any configuration packet
     - the head packet and the marker are discarded
   * - 0
     - not first of slot
     - the head packet is discarded
   * - 1 or 2
     - any
     - the marker is discarded, as the MF stream is behind (at 2, after a first-of-slot packet was discarded as overdue following a reset, the head packet)
   * - 3
     - first of slot
     - the head packet is discarded, as the Gram stream is behind, except where the marker stands in step with it (below)
   * - 3
     - not first of slot
     - the head packet is discarded, except after a reset, before the detector has resumed or discarded a first-of-slot packet as overdue, when the marker is discarded

While no marker is held, the detector counts a credit: the bursts that the MF stream has ended in resynchronization (REs with ``in_mf_last``) less the Gram packets discarded at the head and the malformed Gram packets (kind 1) without a partition that pairing has reached, from the error or reset on. A head packet that is not first of slot is discarded whenever the credit is at least 1, so the head never runs ahead of the MF stream. A first-of-slot head packet waits for its marker. It is discarded as one whose marker is missing once the credit reaches 2 after an error, or 17 after a reset. After a reset it is also discarded while the SINR FIFO is full and the Gram stream offers another header, once the credit with the malformed Gram packets added back reaches 16, since the MF stream of a combiner that sends each packet before its burst cannot move then, even when it sent no burst for a malformed Gram packet. Once a packet has been discarded so after a reset, the MF stream may be up to 16 packets ahead of the head: the credit is lowered by 16, the bound of 2 applies, and until the detector resumes a difference of 2 discards the head packet instead of the marker. Until then a head packet that is not first of slot is also discarded while the SINR FIFO is full and the Gram stream offers another header, once the credit with the malformed Gram packets added back is 0 or more, which is the least that the bursts of the 16 packets in the FIFO give. Until a marker has been compared at the head after the missing one, a first-of-slot head packet is discarded at that bound too. A combiner that sends each burst after its packet may by then have ended the bursts of all 16 packets in the FIFO and cannot go on, and the credit cannot tell it from one whose marker is still to come. The detector resumes, and ``stat_resync`` falls, only at a head packet that has arrived whole.

A marker stands in step with a first-of-slot head packet when it is the first RE of that packet's burst in normal operation, or when it arrives in recovery while the packet waits at the head with the credit at 0 or 1, before any first-of-slot packet has been discarded as overdue after a reset. Such a marker differs from the packet only in its number, so it is taken to carry a wrong number. In normal operation at any difference, and in recovery at a difference of 3, the marker and the head packet are discarded together, and the rest of the burst is discarded with the MF stream. Its ``in_mf_last`` brings the credit back to where it was, so the head stays level with the MF stream. An MF stream that missed whole slots looks the same at the ports, and its next marker then reads as ahead of the head. Until that marker is paired or discarded, every difference other than 0 therefore discards the head packet, unless the credit is negative when the marker is first compared, which shows the marker behind the head and leaves it to the table.

A burst error is found on the MF stream, at a definite RE. On a burst error in normal operation, the detector ends the current burst and enters resynchronization with a credit of 0. A short burst is padded with zero REs, whose results are dropped, and a long burst ends at its 12 S-th RE. When the first RE of a burst does not match its Gram packet (``in_mf_first`` or the slot number is wrong), the burst is not started and its Gram packet is discarded at once and counts against the credit. An RE with ``in_mf_first`` at a first-of-slot packet goes with it, as a marker in step, and any other such RE is then discarded or held by the rules above.

A malformed packet takes effect at its own place in the pairing order, in normal operation and in resynchronization alike, so that what is returned never depends on how far the Gram stream ran ahead. The Gram packets accepted before it are paired with their bursts or discarded as usual. A Gram packet whose header was good but whose length is wrong reaches its partition and keeps its place as a malformed head packet. Any other malformed packet (a bad header, a PRB index above 132 among them, or a bad configuration packet) reaches no partition. The Gram stream goes on past it, and it takes effect when pairing reaches its place, ahead of the next Gram packet accepted after it. There a malformed packet of the Gram kind lowers the credit by one, so that its burst is discarded, and a configuration packet or a packet of unknown kind, to which no burst belongs, leaves the credit as it is. In normal operation the recovery then starts with a credit of -1 or 0 and does not set ``stat_burst_error``. A burst error before that place leaves the packet waiting at its place. Every malformed packet sets ``stat_gram_error``. A packet that no burst pairs with (a configuration packet, or a packet of unknown kind) takes effect where the next Gram packet would pair.

The burst rules in detail:

- A short burst is one in which ``in_mf_last`` comes before the 12 S-th RE. Its REs up to and including that one are solved and returned, and the padding REs produce no word.
- A long burst is one whose 12 S-th RE lacks ``in_mf_last``. Its 12 S REs are solved and returned, and the MF stream is discarded from the next RE on.
- An RE with ``in_mf_first`` inside a burst ends that burst as a short one before it, and becomes a held marker.

After an error the detector resumes at the first slot after the error whose first Gram packet is well formed and whose first burst carries its marker. After a reset it resumes at the first slot whose first Gram packet, accepted after a configuration packet, and whose first MF RE both arrive after the reset. The detector cannot tell some inputs apart at its ports, and gives up a slot where one of them would otherwise wait for good:

- When the Gram stream was exactly 16 packets ahead of the MF stream at the reset and filled the SINR FIFO before that slot's marker arrived, that slot may be discarded and the next one resumed at.
- When the first slot start after the reset lacks its marker and the Gram stream was 15 or 16 packets ahead at the reset, the first slot after it whose marker arrives may be discarded in the same way.
- When the MF stream misses whole slots, up to three in normal operation, or one while a slot start waits at the head in recovery with the credit at 0 or 1, its next marker stands in step with that slot start, and the slot after the missed ones is discarded too.

The warm start x0 is masked like b, so inactive layers stay zero.

Slot numbers have two bits, so the comparison tells slots apart only while the head packet and the marker are less than three slot starts apart. While every marker stands at its own slot's start with its own number, the head runs at most 16 packets ahead of the MF stream after a reset and two after an error, and a missing marker is found before the MF stream is 17 bursts past it, so every slot must carry at least six Gram packets, which a carrier of 133 PRBs always does. The clear bit of a configuration packet acts when the packet is accepted, which can be up to 16 Gram packets ahead of pairing, so a flag set by an error that pairing reaches later is not cleared by it. With noise scaling 0 every SINR code is 0. A malformed configuration packet is discarded whole, so its clear bit never acts.

So, while markers stand only at slot starts and a wrong number is met in step as above, REs are never paired with the wrong Gram packet, a configuration sent during recovery is kept, and ``out_first`` tells the demapper where the next slot begins.

Partition ports
---------------

``mud_solver`` is placed four times, ``u_solver0`` to ``u_solver3``. It solves the REs of the PRBs that the map gives it and returns each solution with the RE's reorder tag. Every port is registered inside the partition.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - second stage of the top's reset pipeline, registered once more inside
   * - ``gram_data``
     - in
     - 128
     - matrix beat, 16 beats a packet, row-major as on the top's Gram stream
   * - ``gram_layers``
     - in
     - 4
     - active layers n of this packet, on every beat
   * - ``gram_symbols``
     - in
     - 3
     - symbols S of this packet, on every beat
   * - ``gram_last``
     - in
     - 1
     - 16th beat of a packet, or a flush beat
   * - ``gram_flush``
     - in
     - 1
     - a single beat that empties the Gram ring (``gram_last`` high, data ignored)
   * - ``gram_valid``, ``gram_ready``
     - in, out
     - 1
     - handshake
   * - ``mf_data``
     - in
     - 256
     - MF vector b of one RE, bursts in the top's MF order
   * - ``mf_tag``
     - in
     - 9
     - reorder tag of the RE
   * - ``mf_valid``, ``mf_ready``
     - in, out
     - 1
     - handshake
   * - ``res_data``
     - out
     - 256
     - solution x, in the layout of a vector
   * - ``res_tag``
     - out
     - 9
     - the RE's tag
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1
     - handshake
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - scan

The partition pairs its REs with its Gram packets in order: the first 12 S REs with the oldest unpaired packet, where S is that packet's ``gram_symbols``. It may return results in any order. A flush beat may come only when no RE is outstanding in the partition. The top holds ``gram_flush`` low.
