Checks of the placed partition
==============================

The continuous-integration target ``make ci-flow`` takes the partition from its RTL through placement, then runs two checks. ``flow/check_placed.tcl`` fails on a constraint that matches nothing (every query of the SDC is wrapped while it is read), on an unconstrained or unclocked endpoint, on a macro outside the core, off the manufacturing grid, not fixed or overlapping another, and on a supply pin off its net or a supply net in pieces. The equivalence check proves the synthesized netlist equal to the RTL and the placed netlist equal to the synthesized one, register by register, with ``scan_en`` held low and the scan outputs removed.

On the placed partition both pass, and both proofs end in a certificate (``tools/excerpts/equivalence.txt``). The whole target took about three minutes from synthesis on, one of them in the equivalence check.

Bad inputs
----------

Each check was run once on a damaged copy, made from the placed database of the development stand-in of the partition that preceded its RTL. The SDC gained a false path to a port that does not exist, an output delay on another, and lost the output delay of ``res_tag``. The database had two context macros moved onto each other and out of the core, and one buffer's VDD pin disconnected. Every fault was reported and the check failed::

   FAIL constraint matches nothing: get_ports no_such_port
   FAIL constraint matches nothing: get_ports no_such_output*
   FAIL unconstrained or unclocked endpoints (listed above)
   FAIL macro u_ctx_r.u_ram is not fixed (PLACED)
   FAIL macros u_ctx_r.u_ram and u_ctx_x.u_ram overlap
   FAIL macro u_ctx_x.u_ram lies outside the core
   FAIL macro u_ctx_x.u_ram is not fixed (PLACED)
   FAIL supply pin rebuffer1/VDD is not connected

For the equivalence check one AND2 of the placed netlist was made an OR2. The gate-level proof found the difference, named that cell and failed.

Findings on the way
-------------------

The first proofs of the placed netlist straight against the RTL found no answer within their time, and one reported a difference because the RTL had been edited between synthesis and the check. Synthesis now works on a copy of its sources, which the check reads too, and the proof is split in two: RTL against the synthesized netlist, guided by synthesis's stages, and the placed netlist against the synthesized one, register by register.

The RTL reads some two-entry arrays with wider indexes (for example ``run`` and ``pass`` in ``mud_solver_sequencer.sv``), which the reference marks as possible x. The RTL proof therefore lets an x of the RTL stand for any value. The gate-level proof runs without the pulse rule, which otherwise gave no answer, since the scan mux before the reset register, which feeds the clock gates' enables, reads as a possible pulse.

Not checked
-----------

The checks run on the partition only. The top is placed by the same scripts but is not part of the continuous-integration target.
