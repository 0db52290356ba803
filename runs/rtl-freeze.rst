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

Release 1.3 changes the frozen RTL of the feed and the top at four
ports, where the design broke rules of the interface specification. The
bench's ``errors`` run fails on release 1.2's RTL with these lines, among
others:

::

    s_axis_tready high at fe_clk edge 4 of a front-end reset
    cmd_ready high while 2 good commands hold both capture sets
    3 good commands held, at most two
    STATUS 0x02, busy 0 while 4 beats of tag 28 wait
    cmd_ready high while a flagged result waits (1 waiting)
    confirmed 1 in the identity beat and 0 in the score beat of rank 2 of tag 27

``s_axis_tready`` now closes one ``fe_clk`` edge ahead of the front-end
reset, from the reset synchronisers' outputs, so no beat is taken at an edge
at which the registers behind the pin are in reset. A capture set and the
flagged slot are freed when the last beat of their result is taken at the
port instead of when the result engine issues it, which frees ``cmd_ready``
and ``STATUS.busy`` up to four beats later. The sequencer still moves on to
the other set when the last beat is issued, so a command's own cycle counts
do not move (the workload run still reads 1,344 cycles per lag), and it does
not start a set whose result is still draining. Each
rank's ``confirmed`` bit is compared once and given to both of its beats.
The slice's RTL is unchanged, and the late ECO's patches apply as before.
