Solver partition
================

``mud_solver`` runs the conjugate-gradient solution of *Interface and behaviour* (section Arithmetic) for the REs of its PRBs. Its ``LANES`` complex multiply-accumulate lanes are shared in fixed time slots by ``LANES`` chain slots, each working on one RE at a time. The REs of one symbol of a burst form a chain across the subcarriers, each starting from the solution of the one before. Every vector of an RE in flight lives in the context store, and the lanes, the reciprocal unit and the update unit visit it on a fixed schedule that repeats every round of ``LANES`` passes. The RTL is in ``rtl/solver``, one module per file. ``LANES`` may be 2, 3 or 4 and is 2 unless set at the partition's first synthesis.

Units
-----

.. list-table::
   :header-rows: 1

   * - module (instance)
     - function
   * - ``mud_solver_ports`` (``u_ports``)
     - one-beat registers on the Gram and MF ports, the result register, registered ready outputs
   * - ``mud_solver_gram_loader`` (``u_loader``)
     - writes the beats of each Gram packet into the next free entry of the 32-entry ring in ``u_gram_bank0`` and ``u_gram_bank1``, empties the ring on a flush beat
   * - ``mud_solver_sequencer`` (``u_sequencer``)
     - round schedule, RE sequence numbers and slots, chain issue, warm start, release, all context store addresses, the tail tokens
   * - ``mud_solver_context`` (``u_context``)
     - ``u_ctx_x``, ``u_ctx_r`` and ``u_ctx_p``, one 256-bit word for each of 64 RE slots
   * - ``mud_solver_lanes`` (``u_lanes``), ``mud_solver_lane``
     - the Gram entry queue, the rotating vector register, the lanes and the row accumulator that produces q = G v a row at a time
   * - ``mud_solver_recip`` (``u_recip``), ``mud_solver_normalizer``, ``mud_solver_divider``
     - d = p\ :sup:`H` q, normalization of d and r\ :sup:`H` r, the reciprocal, the quotient mantissas and shifts of alpha and beta
   * - ``mud_solver_update`` (``u_update``), ``mud_solver_scale_add``
     - the q ring, the x, r and p updates two components a cycle, r\ :sup:`H` r

Every memory sits behind its wrapper in ``rtl/common``: ``mud_sram_256x128`` for the Gram banks and ``mud_sram_64x256`` for the context store. Each wrapper holds one macro, ``u_macro``. Read data is registered in the cycle it leaves the macro.

Rounds and passes
-----------------

A pass is one product G v for one chain. It takes P = ceil(64 / L) cycles, in which the L lanes take the 64 matrix entries in row-major order, L entries a cycle. A round is L passes (R = L P cycles), and chain slot s owns the pass that starts at cycle s P of every round. A chain slot holds one RE at a time and runs its three passes in three successive rounds: the residual pass, iteration 1 and iteration 2. A chain's loop, from the first Gram read of one pass to the first of its next, is therefore exactly one round.

.. list-table:: Schedule figures
   :header-rows: 1

   * - L
     - pass P (cycles)
     - round R, the loop (cycles)
     - cycles per RE
   * - 2
     - 32
     - 64
     - 96
   * - 3
     - 22
     - 66
     - 66
   * - 4
     - 16
     - 64
     - 48

The 64 entries do not fill whole cycles at L = 3, and a row can end inside a cycle, so the entry queue holds up to six entries and the row accumulator splits the lanes of such a cycle between the row that ends and the row that begins. At L = 2 and 4 both cases are absent and that logic is not built.

The lanes take two stages only at L = 2, where the loop has the cycle to spare. At L = 3 and 4 the extra cycle would move every tail access of the context store by one cycle against the vector reads at the pass starts, onto the vector read itself (the p read for beta at L = 3, the fourth x pair at L = 4).

Pass pipeline
~~~~~~~~~~~~~

Cycle numbers count from T, the first cycle of the pass, with k the pass cycle (0 to P - 1).

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - T - 2
     - the sequencer decides what the slot does next: the next pass of its RE, the residual pass of the next RE, or nothing
   * - T
     - vector read: ``u_ctx_x`` at the predecessor's slot for a residual pass (none at subcarrier 0, where the vector is zero), ``u_ctx_p`` at the own slot for an iteration
   * - T + 1
     - the vector register is loaded
   * - T + k
     - Gram read of word w in the cycle k = floor(4 w / L) in which its first entry is needed
   * - T + k + 1
     - the word enters the entry queue
   * - T + k + 2
     - L lanes multiply, and the vector register turns by L components. At L = 2 each lane registers eight half products, with each component of the vector split into a signed high byte and an unsigned low byte. At L = 3 and 4 it registers the four real products.
   * - T + k + 3 (L = 2)
     - each lane sums its half products into the registered complex product
   * - T + k + 3, or T + k + 4 at L = 2
     - row accumulation, started from 2\ :sup:`11` for the rounding. When row i ends, q[i] leaves together with p[i], taken from the vector register in the row's last multiply cycle.
   * - T + k + 4 and T + k + 5, or T + k + 5 and T + k + 6 at L = 2
     - p[i] q[i] as four registered half products (p split into bytes as above), then the running sum d, complete at D0 = T + P + 5 (T + P + 6 at L = 2)

Rows i at or above the packet's layer count n leave q[i] = 0, and components of b at or above n are zeroed when b is read. Every vector that enters a product is then zero in the inactive layers, which is the masking of *Interface and behaviour* without a mask on G. No row sum reaches the 24-bit limit (the largest is 2\ :sup:`22`), so q needs no saturation logic.

Tail
~~~~

Each pass leaves a token at D0 that travels along a shift register with its slot and pass number. The steps of the tail are taps of that line, at D0 + j.

.. list-table::
   :header-rows: 1

   * - j
     - step
   * - 0
     - normalize d (44 bits), load the divider and note whether d > 0
   * - 1 to 4
     - divider, two radix-4 steps a cycle: floor((2\ :sup:`32` - 1) / mb), whose bit 16 is always set
   * - 4
     - ma(r\ :sup:`H` r) and the reciprocal, taken from the divider's last step, are registered as the factors of alpha
   * - 5
     - ``u_ctx_p`` read (the reorder tag in a residual pass, p otherwise), and the factors of alpha are multiplied
   * - 6
     - mantissa and shift code 18 - e of alpha, clamped to 0 to 58, and the word of p is loaded. The mantissa is held in four copies, one for each component that a scale-and-add unit multiplies in a cycle.
   * - 7 to 10
     - ``u_ctx_x`` and ``u_ctx_r`` read a pair of components a cycle, and m q and m p are multiplied
   * - 8 to 11
     - pairs of x and r (b in a residual pass) are loaded, and the products are shifted, keeping the rounding bit, and saturated to 18 bits
   * - 9 to 12
     - add and saturate to 16 bits: r - alpha q and x + alpha p
   * - 10 to 14
     - squares of the new r and their sum, r\ :sup:`H` r, complete at j = 15 and cleared after it is read there
   * - 13
     - ``u_ctx_x`` and ``u_ctx_r`` written
   * - 15
     - normalize r\ :sup:`H` r and keep mantissa and length for the chain slot
   * - 16
     - ``u_ctx_p`` read, and ma(r\ :sup:`H` r new) times the reciprocal of the residual's r\ :sup:`H` r, both registered at j = 15
   * - 17
     - mantissa and shift code of beta, and the word of p is loaded again
   * - 18 to 24
     - r + beta p as above, with ``u_ctx_r`` reading the new r a pair at a time, and ``u_ctx_p`` written at j = 24
   * - 16 (L = 2, 3), 21 (L = 4)
     - in a residual pass, the divider is loaded with the mantissa of r\ :sup:`H` r, and the reciprocal is kept for the chain slot five cycles later

The residual pass uses the same tail with fixed factors: 1 for q, so that r = sat16(b - q), and 0 for both p terms, so that x keeps its starting value and p = r. A pass with d <= 0 gets zero factors, so x and r stay and p = r. The last iteration stops after j = 13: x is final, r and p are not needed.

Loop budget
~~~~~~~~~~~

Only the reciprocal of d lies on the loop. The reciprocal of the residual's r\ :sup:`H` r is formed in a later tail step of the residual pass and used by iteration 1's beta a round later. Iteration 2 has no beta.

.. list-table:: The loop at L = 2 (cycles after T)
   :header-rows: 1

   * - part
     - cycles
     - ends at
   * - Gram reads and lane products of the pass
     - 32
     - T + 31
   * - read latency, the two product stages, last row, last d product and sum
     - 7
     - T + 38 (d)
   * - normalization and divider
     - 5
     - T + 43 (reciprocal)
   * - alpha product and selection
     - 2
     - T + 45
   * - r update (multiply, shift, add, four pairs)
     - 6
     - T + 51
   * - squares and r\ :sup:`H` r
     - 2
     - T + 53
   * - normalization, beta product and selection
     - 3
     - T + 56
   * - p update (multiply, shift, add, four pairs) and write of p
     - 6
     - T + 62
   * - vector read for the next pass
     - 
     - T + 64

At L = 2 one cycle is left between the write of p and the read of the next pass. At L = 3 and 4 the pass is shorter and 14 and 18 cycles are left.

Context store
-------------

An accepted RE gets the sequence number of its arrival (modulo 128), and its slot is that number modulo 64. Slots are handed out in order and released in order, so the store is a ring of 64 REs, and an RE is accepted only while fewer than 64 are held.

.. list-table:: Use of a slot's three words
   :header-rows: 1

   * - event
     - ``u_ctx_x``
     - ``u_ctx_r``
     - ``u_ctx_p``
   * - acceptance
     - 
     - b written
     - reorder tag written
   * - residual pass
     - x0 written (read from the predecessor's slot)
     - b read, r written
     - tag read, p = r written
   * - iteration 1
     - x read and written
     - r read and written
     - p read, p written
   * - iteration 2
     - final x written
     - tag written
     - p read
   * - result
     - x read
     - tag read
     - 

Chains and warm start
~~~~~~~~~~~~~~~~~~~~~

REs start in order of arrival. The sequencer keeps a cursor on the burst (ring entry, subcarrier, symbol) and, when a chain slot is free, starts the next RE if it has arrived, its Gram packet is complete in the ring, and, past subcarrier 0, its predecessor (the RE S places earlier) is finished. The starting vector is the predecessor's final x, read from the predecessor's slot. A slot is released once its result has been read into the result register, before ``res_ready`` takes it, and its successor's residual pass has read that x, or at once after the result where the RE is on subcarrier 11. Since REs start in order and all take three rounds, they also finish in order, and results leave in arrival order.

With S >= L every chain slot is busy in steady state. With fewer symbols than lanes (S < L) the REs of a burst wait for their predecessors and the lanes are partly idle, so such bursts run at S/L of the full rate.

Gram ring
~~~~~~~~~

Packet e of the ring is held in bank e mod 2 at addresses 16 (e div 2) to 16 (e div 2) + 15. Word w is the packet's beat w, with entries 4 (w mod 2) to 4 (w mod 2) + 3 of row w div 2. Its layer count and S are kept in a 32-entry table. The ring pointer advances on the beat with ``gram_last``, and an entry is freed when the last RE of its burst finishes. A flush beat sets the write pointer back to the read pointer and drops a partly written packet. The top holds ``gram_flush`` low and never sends one, so a flush must only come while no RE is outstanding and no chain is using the ring.

Meeting requests
----------------

Every scheduled access falls on a fixed cycle of its pass, and the cycles of the passes of different slots differ by multiples of P. The scheduled accesses of each memory and each shared unit lie at different offsets modulo P for all three lane counts, so they never meet. The remaining requests wait for free cycles.

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - Gram bank
     - lane read, loader write
     - the read wins, and the beat waits in the port register until a cycle in which its bank is not read
   * - ``u_ctx_x``
     - vector read, tail reads and write, result read
     - scheduled accesses never meet, and the result read takes a cycle free on ``u_ctx_x`` and ``u_ctx_r``
   * - ``u_ctx_r``
     - tail reads and write, result read, acceptance
     - the result read goes first, acceptance takes a cycle free on ``u_ctx_r`` and ``u_ctx_p``
   * - ``u_ctx_p``
     - vector read, tail reads and write, acceptance
     - scheduled accesses never meet, and acceptance waits for a free cycle
   * - divider
     - d of every iteration pass, r\ :sup:`H` r of every residual pass
     - offsets 0 and 16 (21 at L = 4) keep them apart
   * - normalizer, quotient multiplier, factor selection
     - d and alpha at j = 0, 5 and 6, r\ :sup:`H` r and beta at j = 15, 16 and 17
     - apart
   * - p multipliers
     - x update at j = 7 to 10, p update at j = 18 to 21
     - apart
   * - q ring
     - rows of the running pass, pairs for the r update of the previous pass
     - the ring holds 8 rows and the rows that the next pass writes before the last pair is read: 10 rows at L = 2, 11 at L = 3, 13 at L = 4

Ports and reset
---------------

Every input port goes straight into a register, apart from that register's synchronous reset, except ``res_ready``, which must clear ``res_valid`` on the edge of the transfer. Each input stream has a one-beat register, clocked through ``mud_clock_gate`` with the registered ready as its enable, so it loads in every cycle in which ready is high. Its valid input is sampled by a flop of its own, and a beat is present in the cycle after ready was high if that sampled valid is set. Ready is therefore high for one cycle at a time, and rises again only once no beat is held. Each port takes at most one beat every two cycles, far above the one RE per 96 cycles that the partition solves. The result register is loaded straight from ``u_ctx_x`` and holds until ``res_ready``.

``rst_n`` is registered once (the partition's only reset stage), and every other flop is reset from that register on the same edge. The ready registers are also cleared in the cycle in which ``rst_n`` is sampled low, so they are low in every cycle in which the reset stage is asserted, and rise one cycle after it ends. A reset empties the ring and the context store (their pointers) and drops every RE in flight.

Clock gating and scan
---------------------

Wide registers that do not load in every cycle are clocked through ``mud_clock_gate``: the port and result registers, the entry queue, the vector register, the product stages of the lanes, each row of the q ring, the operand and result words of the update unit and the stages of each scale-and-add unit. Every gate takes its enable from registers, never from a port. The gate is open while its reset is asserted, so gated registers are cleared too, and ``scan_en`` forces it open. ``scan_in`` and ``scan_out`` are present for the chains that the flow inserts, and ``scan_out`` is zero in the RTL.

Checks
------

The RTL carries assertions that sign-off's simulator and the project's simulator both run:

- the loop, first Gram read to the first Gram read of the next pass of the same RE, is at most 72 cycles, and at most 64 at L = 2,
- no Gram bank is read and written in one cycle,
- no transfer is accepted on ``gram_`` or ``mf_`` while the reset stage is asserted,
- REs finish in order, the divider is loaded only when idle, and no two scheduled accesses meet on a context memory or in a tail step.

.. list-table:: Measured in a partition-level simulation against the reference model, 960 REs of 20 bursts with S = 4 and eight layers
   :header-rows: 1

   * - L
     - loop (cycles)
     - cycles per RE
   * - 2
     - 64
     - 95.9
   * - 3
     - 66
     - 65.9
   * - 4
     - 64
     - 47.9
