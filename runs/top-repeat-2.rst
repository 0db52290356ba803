top-repeat-2: the top's clock tree database in name order
=========================================================

On one thread the top's clock tree stage does not repeat from one
checkout to another (``top-repeat-1``). The nets and cells that
``repair_design`` adds in ``cts_post.tcl`` take table slots in an order
that follows the process's memory, while the DEF stays the same. The flow
now rebuilds the stage's database from that DEF, so that every checkout
hands the same database to global routing.

Cause
-----

Release 1.1's top placement (``3_place`` ``cf95e7e77c``) and the
partitions' views of the release build were copied into two clones of the
repository, whose flow is release 1.1's, one at a path of 25 characters
and one of 37, and the unchanged flow was run in each with ``make
NUM_CORES=1 top-cts top-grt``. The two clock tree databases differed, as
in ``top-repeat-1``. A listing of every cell, net and pin with its master,
place, flags and connections, sorted by name, was the same for both.
Listed in database order they differed in 82 lines: 37 long-wire buffers
(``wire*``) and 42 of their nets (``net*``) in ``u_score_collect``, one
port buffer among them, and the order of the pins on ``VDD`` and ``VSS``.
The same 82 lines differed in the global routing databases. Their guides
were the same net for net in this pair, so the difference would first show
in detailed routing, which takes the nets in the same order.

Putting the repair's objects back in name order inside ``cts_post.tcl``
would not have been enough, because a destroyed object's slot goes on a
free list, and that list is written into the database in its own order.

Fix
---

``flow/lib/order_db.tcl`` runs after the top's clock tree stage
(``CTS_ORDER_top`` in the ``Makefile``), which is started as before, and
the flow then copies its output to ``4_cts.odb`` again. It reads the
stage's database, writes its DEF to ``4_1_cts.def``, and reads the block
back from that DEF into the same technology and libraries. DEF lists cells
and nets by name, so the new block holds them in name order. It then
restores what the DEF does not carry, or carries differently:

- the routing layers and the clock routing layers,
- the supply connection rules (``VDD`` and ``VSS``),
- the block's properties (the sizing limits and the bus orders),
- the module tree and the module of each cell,
- the ``LOCKED`` status of the 3,650 tap cells, which DEF reads back as
  ``FIRM``, and the supply nets' flags,
- the power grid's 44 markers.

Before it writes the database over the stage's own, it compares every
cell, net and pin with the stage's database and stops on any difference.
The step takes about 6 s. The stage's own log keeps the SHA-1 of the
database before ordering, and ``4_1_cts_order.log`` gives the one written
(the checkout's path left out):

::

    [INFO FLW-0860] Database order: 18900 cells and 15787 nets read back from build/flow/top/results/asap7/top/base/4_1_cts.def.
    [INFO FLW-0863] Database order: every cell, net and pin matches the stage's database.
    [INFO FLW-0864] Database order: build/flow/top/results/asap7/top/base/4_1_cts.odb written, sha1 51dfd98df85fb66fe8ffad80cd8edbdfa77219a1.

Results
-------

Both clones ran ``make NUM_CORES=1 top-cts`` from the same placement,
first with the unchanged flow and then with the change. Every run with
the change that finished wrote the same database, and global routing on it
(``make NUM_CORES=1 top-grt``) gave the same database in both clones:

.. list-table::
   :header-rows: 1

   * - Run
     - Path of 25 characters
     - Path of 37 characters
   * - ``4_1_cts``, unchanged flow
     - ``92ca2a2036``
     - ``84056e3e96``
   * - ``5_1_grt``, unchanged flow
     - ``bbfbfa7152``
     - ``b477e4997a``
   * - ``4_1_cts`` as the stage writes it, with the change
     - ``7a35171ce7``, ``2582e2f89c`` (twice), ``ffcb305737``
     - ``4262e1cf2e`` (twice), ``84056e3e96``
   * - ``4_1_cts`` after ordering
     - ``51dfd98df8`` in all four runs
     - ``51dfd98df8`` in all three runs
   * - ``5_1_grt``, with the change
     - ``2b3f975f61``
     - ``2b3f975f61``

The stage's database before ordering did not repeat even within one
checkout. In the shorter clone, two runs started with address
randomisation turned off (``setarch -R``) differed from each other as
well. The
unchanged databases of both clones, and the release build's own clock
tree database (``06a265b9a3``, ``make-signoff-5``), also give
``51dfd98df8`` once ordered.

The design is unchanged. The DEF written from the unchanged flow's
database and the one written from the ordered database are identical
(``diff`` is empty, SHA-1 ``67da74ff83`` in both clones), and so is
``4_cts.sdc``. The stage's log is the same line for line apart from run
times, ending in ``wns max 0.00``, ``tns max 0.00`` and ``worst slack min
11.12``. A timing report on the unchanged and on the ordered database, by a
script outside the repository in a fresh session with both corners, ``4_cts.sdc`` and the trunk layers'
clock wires, was identical (worst setup slack +143.26 ps, worst hold slack
+10.98 ps, clock latency and design rule checks alike).

Global routing on the ordered database gave the same summary as on the
unchanged one (164,849 um of wire, no overflow, one repair buffer and 47
hold buffers), but 50 nets took other guides. Routes, and the top's
figures, will therefore differ slightly from release 1.1's.

The step's own comparison was seen to fail on three altered copies of the
script, each of which left the stage's database untouched and exited 1:
without the status restore (3,650 cells reported), without the module
restore (10,931 cells) and with one buffer moved after the read (one
cell).

What failed
-----------

In 6 of 15 runs (2 in the shorter clone, 4 in the longer one) the clock
tree stage itself stopped with signal 11 in the long-wire repair of
``cts_post.tcl``, before the ordering step. Each time the crash came in
the first iteration of ``repair_design``, in
``sta::dbNetwork::findFlatDbNet`` (through ``dbNetwork::net`` or
``dbITerm::getInst``). It came with the unchanged invocation of the stage
too, and on the same inputs the next run could pass. Its cause was not
found, and it is not fixed here. The stage fails visibly when it happens, but a clean build of the
top can stop there.

The cause was found later (``top-cts-crash-1``). ``scan_reorder`` destroyed
52 dead scan buffers in the database while the resizer still listed their
outputs as drivers, and ``repair_design`` read their freed pins. They are
now removed through the resizer. That renames 73 repair buffers and 84
nets of the stage, so the ordered database is ``83b50cb449`` in both
clones, in place of ``51dfd98df8``.

Not checked
-----------

- Detailed routing, the final stage and sign-off were not run with the
  change, and neither was a clean build from synthesis.
- The pin placement constraints (pin groups, the top-layer pin grid,
  regions blocked for pins) are not carried over. Only pin placement reads
  them, and it runs before the tree. The power grid's markers are copied
  but not compared.
- The slice and the feed keep the stage as it was. Their clock tree
  databases have repeated across checkouts, and their views are signed
  off.
