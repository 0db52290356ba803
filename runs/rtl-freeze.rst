RTL freeze
==========

The RTL is frozen at commit ``870aaa7`` ("Arm capture sets with constant
part-selects"). From here on an RTL change needs a reason from a report, a
review finding or a failing test, and a late functional change goes in as
an ECO on the routed database with its RTL patch kept under ``eco/``.

The freeze rests on these runs, all on the frozen RTL:

.. list-table::
   :header-rows: 1

   * - Check
     - Slice
     - Feed
     - Top
   * - Bench, ten runs
     - pass (``slice-signoff-1``)
     - pass (``feed-signoff-1``)
     - pass (``--only bench``)
   * - Lines and branches covered
     - 100%, 100%
     - 99.2%, 99.2%
     - 99.2%, 98.3%
   * - Mutants caught (all, control)
     - 96.7%, 95%
     - 96.7%, 100%
     - 28 of 30, 17 of 20
   * - Gate-level simulation, synthesised and final netlists
     - pass
     - pass
     - not run
   * - Equivalence of the final netlist with the synthesised one and the RTL
     - pass
     - pass
     - not run

Coverage and mutants run in CI at every level (``make test``). The
surviving mutants, none of which any port behaviour can show, are listed
with their reasons in ``tb/README.rst``.

The runs after the freeze that can still call for an RTL change are the
top's gate-level simulation and equivalence, and flat timing across the
levels. None of the misses open today (``signoff/pending``) has an RTL
cause.

Changes after the freeze
------------------------

Release 1.2 changes the frozen RTL for power. ``runs/power-1.rst`` is the
reason: release 1.1 draws 209.1 mW at the workload against a goal of at most
135 mW, and no clock in it is gated, while each SRAM is accessed in about 3%
of the workload's cycles and the slices correlate in about 11%. The change
adds clock gates at all three levels (see "Clock gating" in
``doc/specification.rst``) and one register per slice gate group for the
reset term. It moves no port, no cycle count and no function: every output
of ``ncs_top`` must match, cycle for cycle, the same RTL with every gate held
open (``make lockstep``). The late ECO's patches in ``eco/`` still apply to
the gated RTL.
