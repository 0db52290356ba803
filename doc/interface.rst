Uddevalla-NCS interfaces
========================

The block has four functional interfaces: a sample stream from the front end
on ``fe_clk``, a command port and a result port on ``clk``, and a byte ring for
registers on ``cfg_clk``. Inside, the top exchanges requests with the feed
partition, and the feed broadcasts samples and reference words to the four
correlator slices, which return scores to the top. This document gives every
port, format and ordering rule that you need to verify the design at its
ports and at the partition boundaries. Parameters (``LANES``, ``PASSES``,
``CRS_BASE``, ``SCAN_CHAINS``, ``RING_ID``) are those of ``ncs_pkg`` and are
explained in the `specification <specification.rst>`_.


Top ports
---------

.. list-table:: ``ncs_top``
   :header-rows: 1
   :widths: 18 6 6 10 60

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - none
     - core reset, active low
   * - ``fe_clk``
     - in
     - 1
     -
     - front-end clock, 245.76 MHz
   * - ``fe_rst_n``
     - in
     - 1
     - none
     - front-end reset, active low
   * - ``cfg_clk``
     - in
     - 1
     -
     - ring clock, 100 MHz
   * - ``cfg_rst_n``
     - in
     - 1
     - none
     - ring reset, active low
   * - ``s_axis_tdata``
     - in
     - 32
     - ``fe_clk``
     - one sample time of both antennas, ``{ant1_q, ant1_i, ant0_q, ant0_i}``
       with ``ant0_i`` in bits 7:0, each signed two's complement
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``fe_clk``
     - beat valid
   * - ``s_axis_tuser``
     - in
     - 1
     - ``fe_clk``
     - marks sample 0 of the 10 ms grid
   * - ``s_axis_tready``
     - out
     - 1
     - ``fe_clk``
     - beat accepted when ``s_axis_tvalid`` is also high
   * - ``cmd_valid``
     - in
     - 1
     - ``clk``
     - command valid
   * - ``cmd_data``
     - in
     - 48
     - ``clk``
     - command, see `Command`_
   * - ``cmd_ready``
     - out
     - 1
     - ``clk``
     - command accepted when ``cmd_valid`` is also high
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - result beat valid
   * - ``res_data``
     - out
     - 64
     - ``clk``
     - result beat, see `Results`_
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - result beat taken when ``res_valid`` is also high
   * - ``ring_in``
     - in
     - 8
     - ``cfg_clk``
     - register ring, byte from the previous block
   * - ``ring_out``
     - out
     - 8
     - ``cfg_clk``
     - register ring, byte to the next block
   * - ``scan_en``
     - in
     - 1
     - none
     - scan shift enable, 0 in ``func``
   * - ``test_mode``
     - in
     - 1
     - none
     - test mode, static, 0 in ``func``
   * - ``scan_in``
     - in
     - 26
     - shift
     - scan chain inputs (``SCAN_CHAINS``)
   * - ``scan_out``
     - out
     - 26
     - shift
     - scan chain outputs, order as ``scan_in``

The chain order of ``scan_in`` and ``scan_out`` is given in the
`integration notes <integration.rst>`_.

Sample stream
~~~~~~~~~~~~~

A beat is accepted at a rising edge of ``fe_clk`` at which ``s_axis_tvalid``
and ``s_axis_tready`` are both high. The feed counts accepted beats on its
sample counter. A beat with ``s_axis_tuser`` high has position 0, every other
beat has the previous position plus 1, and the count wraps from 38,399 to 0.
A beat with ``s_axis_tuser`` high restarts the count wherever it comes. A
window that is open when the count restarts takes the 1,024 beats that follow
its start, so a command whose capture spans a restart is answered from both
counts. After
any reset of the sample path the counter is invalid, and beats are not
captured until the next beat with ``s_axis_tuser`` high. You may leave
``s_axis_tvalid`` low on any cycle, since only accepted beats count.

``s_axis_tready`` also guards the space in the FIFO. The core drains one entry
per ``clk`` cycle, four times the fastest beat rate. At the rated clocks
``s_axis_tready`` is low only around resets.


Command
-------

A command is accepted at a rising edge of ``clk`` at which ``cmd_valid`` and
``cmd_ready`` are both high. While ``cmd_ready`` is low the design ignores
``cmd_valid`` and ``cmd_data``.

.. list-table:: ``cmd_data``
   :header-rows: 1
   :widths: 10 12 18 60

   * - Bits
     - Field
     - Valid range
     - Meaning
   * - 4:0
     - ``tag``
     - any
     - returned in every beat of the command's results
   * - 7:5
     - ``carrier``
     - any
     - returned in every beat of the command's results
   * - 9:8
     - ``nid2``
     - 0 to 2
     - PSS identity N\ :sub:`ID`\ :sup:`(2)`
   * - 25:10
     - ``pss_pos``
     - 0 to 38,399
     - sample-counter position of the first sample of the PSS symbol's useful
       part (after its cyclic prefix) at occurrence A
   * - 26
     - ``duplex``
     - 0, 1
     - 0 FDD, 1 TDD
   * - 27
     - ``cp``
     - 0, 1
     - 0 normal, 1 extended cyclic prefix
   * - 37:28
     - ``lag_lo``
     - lag range of the configuration
     - first lag of the sweep
   * - 47:38
     - ``lag_hi``
     - lag range of the configuration, at least ``lag_lo``
     - last lag of the sweep

The lag range of each configuration is given in the specification's table
under "Lag ranges and window offsets".

Occurrence A is the SSS occurrence that belongs to the commanded PSS position,
and occurrence B is the one 19,200 samples later, positions taken modulo
38,400. Whichever of the two windows passes first on the counter is captured
first, and the frame timing is always reported relative to A.

A command with any field out of range (``nid2`` = 3, ``pss_pos`` of 38,400 or
more, a lag outside the configuration's range, or ``lag_lo`` greater than
``lag_hi``) is accepted all the same. It is answered by exactly one flagged
result and holds no capture set. Good commands are processed in the order of
acceptance and their results come in that order.

``cmd_ready`` is high when all of these hold:

* no reset holds the core or the core side of the register crossing, and the
  core copies of the ring registers have been loaded since the last reset,
* ``CTRL.enable`` is 1,
* at least one capture set is free,
* no flagged result is waiting to be sent.

The design cannot tell a good command from a flagged one before taking it, so
it takes a command only when it could hold it either way. The top holds at
most two good commands (one per capture set) and one waiting flagged result. A
capture set is freed when the last beat of its command's results is taken,
and the flagged slot when the score beat of the flagged result is taken.
``cmd_ready`` is low in the three cycles after each acceptance, and rises
within four cycles after a capture set or the flagged slot is freed.


Results
-------

A result beat is taken at a rising edge of ``clk`` at which ``res_valid`` and
``res_ready`` are both high. While ``res_valid`` is high and ``res_ready`` is
low, ``res_valid`` and ``res_data`` hold. A core reset is the one exception:
it drops the beat.

Every good command gives eight cells, ranks 0 to 7 with the best first, and
each cell takes two beats, an identity beat and then a score beat. A good
command's result is therefore 16 beats. Fields that the tables leave out are 0.

.. list-table:: Identity beat (``kind`` = 0)
   :header-rows: 1
   :widths: 10 14 76

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``kind``
     - 0
   * - 1
     - ``last``
     - 1 on both beats of rank 7 and on both beats of a flagged result
   * - 2
     - ``error``
     - 1 on a flagged result
   * - 3
     - ``confirmed``
     - 1 when the cell's CRS score is at least the CRS threshold
   * - 4
     - ``timing``
     - 0 when occurrence A is subframe 0, 1 when it is subframe 5
   * - 14:5
     - ``lag``
     - SSS lag of the cell's best pair score
   * - 23:15
     - ``pci``
     - physical cell ID, 3 x group + ``nid2``
   * - 26:24
     - ``rank``
     - 0 to 7
   * - 31:27
     - ``tag``
     - from the command
   * - 34:32
     - ``carrier``
     - from the command
   * - 63:35
     -
     - 0

.. list-table:: Score beat (``kind`` = 1)
   :header-rows: 1
   :widths: 10 14 76

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``kind``
     - 1
   * - 1
     - ``last``
     - as in the identity beat
   * - 2
     - ``error``
     - as in the identity beat
   * - 3
     - ``confirmed``
     - as in the identity beat
   * - 28:4
     - ``sss_score``
     - 25-bit SSS pair score of the cell
   * - 52:29
     - ``crs_score``
     - 24-bit CRS score of the cell
   * - 55:53
     - ``rank``
     - as in the identity beat
   * - 60:56
     - ``tag``
     - from the command
   * - 63:61
     - ``carrier``
     - from the command

A flagged result is two beats, an identity beat and a score beat. The two
beats are consecutive. Both carry
``kind``, ``tag``, ``carrier``, ``error`` = 1 and ``last`` = 1, and every
other field is 0. A flagged result can be returned before the results of
commands accepted earlier, so match it by tag, but it never splits another
command's 16 beats.


Ports around resets
-------------------

No port accepts a transfer while the logic behind it is in reset. A reset
reaches a port through synchronisers, so the table gives the latest edge at
which the port must be quiet, counting the first rising edge of the named clock
after the reset pin changes as edge 1. The port stays quiet while the reset is
asserted and until the logic behind it has left reset.

.. list-table::
   :header-rows: 1
   :widths: 16 14 35 35

   * - Port
     - Reset
     - Quiet no later than
     - Accepts again
   * - ``s_axis_tready``
     - ``fe_rst_n``
     - low from edge 4 of ``fe_clk`` after the fall
     - when ``s_axis_tready`` rises, within 8 ``fe_clk`` cycles after the
       last of ``fe_rst_n`` and ``rst_n`` is released. Beats before the next
       ``s_axis_tuser`` are not captured.
   * - ``s_axis_tready``
     - ``rst_n``
     - low from edge 6 of ``fe_clk`` after the fall
     - when ``s_axis_tready`` rises, after both sides of the feed have left
       reset, within 8 ``fe_clk`` cycles after the last of ``fe_rst_n`` and
       ``rst_n`` is released
   * - ``cmd_ready``
     - ``rst_n``, ``cfg_rst_n``
     - low from edge 4 of ``clk`` after the fall
     - when ``cmd_ready`` rises, after the core copies of the ring registers
       are loaded, within 10 ``cfg_clk`` cycles after the last of ``rst_n``
       and ``cfg_rst_n`` is released, while ``CTRL.enable`` is 1
   * - ``res_valid``
     - ``rst_n``
     - low from edge 4 of ``clk`` after the fall. Beats not yet taken are
       dropped.
     - with the next result
   * - ``ring_out``
     - ``cfg_rst_n``
     - 0x00 for every byte sampled from edge 5 of ``cfg_clk`` after the fall
     - a frame whose header is sampled at edge 4 of ``cfg_clk`` after the
       rise, or later

A valid that is held high across a reset is taken once the port's ready rises.
A ring frame cut by a ring reset is lost, and when the node leaves reset the
rest of its bytes are read as bytes outside a frame.


Register ring
-------------

The ring is a byte stream on ``cfg_clk`` that daisy-chains through the modem's
blocks. The block has exactly one register stage in the ring:
``ring_out`` at one edge is the byte that ``ring_in`` carried at the edge
before, changed only as described here. The idle byte 0x00 passes through, and
so does any other byte with bit 7 at 0 outside a frame.

A byte with bit 7 at 1 outside a frame is the header of a four-byte frame, and
the three bytes after it are taken as frame bytes whatever their value.

.. list-table:: Frame
   :header-rows: 1
   :widths: 10 20 70

   * - Byte
     - Content
     - Meaning
   * - 0
     - header
     - bit 7 = 1, bit 6 = write, bits 5:0 = node id
   * - 1
     - address
     - register address
   * - 2
     - data
     - write data, or read data on the way back
   * - 3
     - status
     - bit 0 ack, bit 1 error, bits 7:2 pass unchanged

This block's node id is ``RING_ID`` = 0x15, so its read header is 0x95 and its
write header 0xD5. A frame for any other node id passes unchanged. For a frame
with this block's id:

* A write to a writable register stores the data byte, passes the frame on
  unchanged and sets the ack bit.
* A read of a known register replaces the data byte with the register's value
  and sets the ack bit.
* A write to a read-only register, or any access to an unknown address
  (0x0B to 0xFF), sets the error bit and changes nothing else.

The node never clears a status bit. A read frame that follows a write frame to
the same register returns the written value.

.. list-table:: Registers
   :header-rows: 1
   :widths: 10 16 8 8 58

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``ID``
     - RO
     - 0x4E
     - block identity
   * - 0x01
     - ``CTRL``
     - RW
     - 0x01
     - bit 0 ``enable``: commands are accepted when 1. Bits 7:1 hold what was
       written and have no function.
   * - 0x02
     - ``CRS_THR0``
     - RW
     - 0x00
     - CRS threshold, bits 7:0
   * - 0x03
     - ``CRS_THR1``
     - RW
     - 0x10
     - CRS threshold, bits 15:8
   * - 0x04
     - ``CRS_THR2``
     - RW
     - 0x00
     - CRS threshold, bits 23:16 (reset threshold 0x001000 = 4,096)
   * - 0x05
     - ``STATUS``
     - RO
     - 0x00
     - bit 0 ``busy``: a good command is held (from acceptance until its last
       result beat is taken). Bit 1 ``refs_valid``: the references-valid
       flag. Bits 7:2 read 0.
   * - 0x06
     - ``CMD_COUNT``
     - RO
     - 0x00
     - commands accepted, good and flagged, modulo 256
   * - 0x07
     - ``RES_COUNT``
     - RO
     - 0x00
     - results completed, good and flagged, modulo 256. A result counts when
       its final beat is taken.
   * - 0x08
     - ``SWEEP_CYCLES0``
     - RO
     - 0x00
     - sweep cycles, bits 7:0
   * - 0x09
     - ``SWEEP_CYCLES1``
     - RO
     - 0x00
     - sweep cycles, bits 15:8
   * - 0x0A
     - ``SWEEP_CYCLES2``
     - RO
     - 0x00
     - sweep cycles, bits 23:16

``SWEEP_CYCLES`` is the number of ``clk`` cycles from slice 0's first
``score_valid`` of the first pass at lag ``lag_lo`` to its first
``score_valid`` of the first pass at lag ``lag_hi``, in the last completed
sweep. It is 0 when ``lag_lo`` equals ``lag_hi``. The cycles per lag are
``SWEEP_CYCLES / (lags - 1)``.

Register crossing
~~~~~~~~~~~~~~~~~

The core works with copies of ``CTRL`` and ``CRS_THR0`` to ``CRS_THR2``, and
the ring reads copies of the status values. Both travel as held data with a
toggle. A write reaches the core copy no later than 8 ``cfg_clk`` cycles after
its data byte is sampled, and a status read returns a copy that lags the core
by at most 8 ``cfg_clk`` cycles. The status values are copied continuously, so
after a ring reset they are correct again within that time.

After a core reset the core requests a full copy of the ring registers, and
``cmd_ready`` stays low until it has arrived. A write made during a core reset
therefore reaches the core with that copy. The three ``SWEEP_CYCLES`` bytes
change together in the core but are read in three frames. To read a
consistent value, read them while ``STATUS.busy`` is 0.

A command uses the CRS threshold copy as it stands when each rank is compared.
If you change the threshold while ``STATUS.busy`` is 1, the ranks of that
command may be compared with either value.


Feed partition ports
--------------------

The feed's ports to the top and to the slices are registered on both sides.
Every feed output leaves from a register at the feed's pin edge, and every
input from the top enters a register at the pin edge.

.. list-table:: ``ncs_feed``
   :header-rows: 1
   :widths: 22 6 6 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - synchronous core reset from the top's distribution register
   * - ``fe_clk``
     - in
     - 1
     -
     - front-end clock
   * - ``fe_rst_n``
     - in
     - 1
     - none
     - front-end reset straight from the top's pin, synchronised inside
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - none
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6
     - shift
     - feed scan chains (``FEED_CHAINS``)
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tuser``
     - in
     - 32, 1, 1
     - ``fe_clk``
     - sample stream from the top's pins
   * - ``s_axis_tready``
     - out
     - 1
     - ``fe_clk``
     - to the top's pin
   * - ``smp_w_data``
     - out
     - 128
     - ``clk``
     - sample broadcast, west copy (slices 0 and 1)
   * - ``smp_w_valid``, ``smp_w_first``, ``smp_w_last``
     - out
     - 1 each
     - ``clk``
     - sample beat valid, first and last beat of a pass, west copy
   * - ``ref_w_data``
     - out
     - 64
     - ``clk``
     - reference word, west copy
   * - ``ref_w_addr``
     - out
     - 8
     - ``clk``
     - write address, or the pass's base address when not writing
   * - ``ref_w_we``
     - out
     - 4
     - ``clk``
     - one write enable per macro
   * - ``ref_w_sel``
     - out
     - 4
     - ``clk``
     - one select per slice
   * - ``smp_e_*``, ``ref_e_*``
     - out
     - as west
     - ``clk``
     - east copy (slices 2 and 3), equal to the west copy in every cycle
   * - ``cap_valid``
     - in
     - 1
     - ``clk``
     - capture request
   * - ``cap_set``
     - in
     - 1
     - ``clk``
     - capture set
   * - ``cap_start_a``, ``cap_start_b``
     - in
     - 16 each
     - ``clk``
     - first positions of the A and B windows
   * - ``cap_ready``
     - out
     - 1
     - ``clk``
     - the set named by ``cap_set`` is idle
   * - ``cap_done``
     - out
     - 1
     - ``clk``
     - one-cycle pulse, both windows of a set are in the banks
   * - ``cap_done_set``
     - out
     - 1
     - ``clk``
     - the set that ``cap_done`` reports
   * - ``gen_valid``
     - in
     - 1
     - ``clk``
     - generation request
   * - ``gen_crs``
     - in
     - 1
     - ``clk``
     - 0 SSS, 1 CRS
   * - ``gen_nid2``
     - in
     - 2
     - ``clk``
     - PSS identity (SSS)
   * - ``gen_cell``
     - in
     - 3
     - ``clk``
     - CRS slot, 0 to 7 (the rank)
   * - ``gen_pci``
     - in
     - 9
     - ``clk``
     - physical cell ID (CRS)
   * - ``gen_ns``
     - in
     - 5
     - ``clk``
     - slot number n\ :sub:`s` (CRS)
   * - ``gen_sym``
     - in
     - 3
     - ``clk``
     - symbol l within the slot (CRS)
   * - ``gen_cp``
     - in
     - 1
     - ``clk``
     - 1 normal, 0 extended cyclic prefix (CRS)
   * - ``gen_ready``
     - out
     - 1
     - ``clk``
     - generator idle
   * - ``gen_done``
     - out
     - 1
     - ``clk``
     - one-cycle pulse, the last reference word has left the feed's pins
   * - ``rd_valid``
     - in
     - 1
     - ``clk``
     - read request
   * - ``rd_set``
     - in
     - 1
     - ``clk``
     - capture set to read
   * - ``rd_lag_lo``, ``rd_lag_hi``
     - in
     - 10 each
     - ``clk``
     - first and last lag
   * - ``rd_base``
     - in
     - 8
     - ``clk``
     - reference base address of the first pass
   * - ``rd_passes``
     - in
     - 5
     - ``clk``
     - passes per occurrence
   * - ``rd_both``
     - in
     - 1
     - ``clk``
     - 1 to read occurrence B after A at each lag
   * - ``rd_ready``
     - out
     - 1
     - ``clk``
     - reader idle

Note that ``gen_cp`` is 1 for normal cyclic prefix, the opposite sense of the
command's ``cp`` field.


Slice ports
-----------

Every slice input enters a register at the pin edge and every output leaves
from a register.

.. list-table:: ``ncs_slice``
   :header-rows: 1
   :widths: 22 6 6 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - synchronous reset from the top's distribution register
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - none
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - shift
     - slice scan chains (``SLICE_CHAINS``)
   * - ``smp_data``
     - in
     - 128
     - ``clk``
     - sample beat
   * - ``smp_valid``, ``smp_first``, ``smp_last``
     - in
     - 1 each
     - ``clk``
     - beat valid, first and last beat of a pass
   * - ``ref_data``
     - in
     - 64
     - ``clk``
     - reference word
   * - ``ref_addr``
     - in
     - 8
     - ``clk``
     - write address, or the pass's base address
   * - ``ref_we``
     - in
     - 4
     - ``clk``
     - write enable per macro
   * - ``ref_sel``
     - in
     - 1
     - ``clk``
     - this slice's select bit
   * - ``score_valid``
     - out
     - 1
     - ``clk``
     - score valid
   * - ``score_lane``
     - out
     - 3
     - ``clk``
     - lane of the score, 0 to ``LANES`` - 1
   * - ``score_data``
     - out
     - 24
     - ``clk``
     - score

The top connects ``u_slice0`` and ``u_slice1`` to the west copy and
``u_slice2`` and ``u_slice3`` to the east copy, and slice k's ``ref_sel`` to
bit k of ``ref_w_sel`` or ``ref_e_sel``. The scores go straight from the slices
into input registers of the top.


Sample and reference buses
--------------------------

A pass is 32 beats of one occurrence at one lag. At lag L the pass reads
branch b = L & 1 of the window from branch sample m0 = L >> 1. Beat t (0 to 31)
carries branch samples m0 + 4t to m0 + 4t + 3 of both antennas:

.. list-table:: ``smp_data``
   :header-rows: 1

   * - Bits
     - Content
   * - 16k + 15 : 16k
     - antenna 0, branch sample m0 + 4t + k, ``{q, i}`` with i in the low byte
   * - 64 + 16k + 15 : 64 + 16k
     - antenna 1, branch sample m0 + 4t + k, ``{q, i}``

The cycle timing at the feed's pins is:

.. list-table::
   :header-rows: 1

   * - Cycle
     - ``ref_addr``, ``ref_we``
     - ``smp_valid``, ``smp_first``, ``smp_last``
   * - c - 1
     - pass base address, ``ref_we`` = 0
     - as for the previous pass
   * - c
     - any, ``ref_we`` = 0
     - 1, 1, 0 (beat 0)
   * - c + 1 to c + 30
     - any, ``ref_we`` = 0
     - 1, 0, 0
   * - c + 31
     - any, ``ref_we`` = 0
     - 1, 0, 1 (beat 31)

The base address may be held for longer before cycle c. A read request's
passes follow each other with no idle cycle, across lags and between A and B,
so the next pass's base address is on ``ref_addr`` in the cycle of the previous
pass's beat 31. ``smp_valid`` is 0 between read requests. A sweep starts with
one lead-in cycle, and a sweep of N lags with both occurrences takes
2 x ``rd_passes`` x 32 x N cycles after it.

Each lane j below ``LANES`` uses reference word ``base + (t >> 2)`` of its
store for beat t, as laid out in the algorithm specification. The sample path
from bank read to lane input is 5 cycles in every slice, as the specification
tabulates.

Reference writes
~~~~~~~~~~~~~~~~

A slice writes ``ref_data`` into macro j at ``ref_addr`` when its ``ref_sel``
and ``ref_we[j]`` are both 1 at its pins. Several enables and selects may be
set together, and each selected macro then takes the same word. ``ref_we`` is
0 from the cycle before a pass's first beat through its last beat, because the
reference macros have one port. The top issues no generation while a sweep or
CRS pass is running, and ``gen_done`` comes no earlier than the cycle in which
the last write is on the bus.

Scores
~~~~~~

After each pass a slice returns ``LANES`` scores, lanes 0 to ``LANES`` - 1 on
consecutive cycles with ``score_valid`` high and ``score_lane`` naming the
lane. The first comes at most 24 cycles after the cycle in which the pass's
last beat is in the slice's input register. All scores of one pass come before
those of the next, and every slice returns its scores of a pass in the same
cycles. The top counts scores to know the pass they belong to.

``score_data`` is bits 32 to 9 of the lane's energy E, saturated at
2\ :sup:`24` - 1 when E is 2\ :sup:`33` or more (doc/algorithm.rst). The
design as frozen at RTL freeze wrapped the score modulo 2\ :sup:`24` there.
The late ECO changed that, and the saturated score is the released behaviour.


Requests between top and feed
-----------------------------

The top drives three request interfaces of the feed: capture (``cap_``),
generation (``gen_``) and read (``rd_``). The ports are registered on both
sides, so a ready that the top sees is two cycles old. The top therefore sends
each request as a valid pulse one cycle long, with its fields, and only when
both hold:

* the previous request of the same kind is complete,
* the matching ready, as the top last registered it, is high.

The feed takes the request in the cycle in which the pulse reaches its input
register. A pulse that breaks these rules has no defined outcome.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Request
     - Fields
     - Complete at
   * - capture
     - ``cap_set``, ``cap_start_a``, ``cap_start_b``. The top requests only a
       set that it has released.
     - ``cap_done`` with ``cap_done_set`` naming the set, once per request,
       after both windows are in the banks
   * - generation
     - SSS: ``gen_crs`` = 0 and ``gen_nid2``, for all 336 hypotheses. CRS:
       ``gen_crs`` = 1, ``gen_cell``, ``gen_pci``, ``gen_ns``, ``gen_sym``,
       ``gen_cp``, for one CRS reference.
     - ``gen_done``
   * - read
     - ``rd_set``, ``rd_lag_lo`` to ``rd_lag_hi``, ``rd_base``,
       ``rd_passes``, ``rd_both``. For each lag the feed runs ``rd_passes``
       passes of A and then, with ``rd_both``, as many of B, pass q of an
       occurrence using base address ``rd_base + 8q``.
     - the last score of the last pass has reached the top

The top uses two kinds of read request. A sweep has ``rd_both`` = 1,
``rd_passes`` = ``PASSES`` and ``rd_base`` = 0. A CRS pass for rank r has
``rd_lag_lo`` = ``rd_lag_hi`` = the cell's lag plus the CRS offset d,
``rd_both`` = 0, ``rd_passes`` = 1 and ``rd_base`` = ``CRS_BASE`` + 8 (r >> 2),
and its score is lane r & 3 of slice 0. Capture requests are independent of
the other two, so a capture runs while the other set is being read.

A window starts only at a beat whose position equals its start while the
counter is valid. A window whose start passes while the counter is invalid,
or before the request has reached the capture control, waits for the next time
the counter reaches it, 38,400 beats later.


Order and conflicts
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Where
     - Case
     - Outcome
   * - score store
     - B reads of lag l and A writes of lag l + 1 to the same group
     - Reads of every group come first. All B passes of a lag precede the A
       passes of the next lag, and scores return in pass order.
   * - score store
     - A write and B read of one lag
     - The write comes first, 21 passes earlier.
   * - reference store
     - a write and a pass read
     - Never overlap. The top issues no generation while a sweep or CRS pass
       runs, and ``ref_we`` is 0 around every pass.
   * - capture sets
     - both busy
     - ``cmd_ready`` is low, also for a command that would be flagged.
   * - capture sets
     - the windows of both sets overlap in time
     - Both are captured, into different banks.
   * - capture
     - a window's start beat is accepted at the sample port within 20 ns
       before or after the command's acceptance
     - That pass of the counter or the next one, 38,400 beats later, is
       captured. The order is free. Otherwise the first pass after the
       acceptance is captured.
   * - capture
     - ``fe_rst_n`` while a set is capturing
     - The capture restarts, both windows, once the counter is valid. Only the
       later ``cap_done`` is given.
   * - command port
     - ``cmd_valid`` during a reset
     - Not accepted, ``cmd_ready`` is low.
   * - command port
     - a command presented while a write to ``CTRL.enable`` crosses
     - Accepted or not. The order is free.
   * - result port
     - a core reset with beats pending
     - ``res_valid`` falls and the beats are dropped.
   * - result port
     - a flagged result and a good command's 16 beats
     - The flagged result may come first, never inside the 16 beats.
   * - references
     - a core reset during a generation
     - The references-valid flag is 0, so the next command generates again.
   * - ring
     - a write and a core read of the same register in one cycle
     - The core sees the old or the new value.
   * - ring
     - a frame during a ring reset
     - The frame's bytes are lost and ``ring_out`` is 0x00.
   * - ring
     - a write during a core reset
     - The register takes it and the full copy after the reset carries it.
   * - ring crossing
     - a status read while the core value changes
     - The read returns the old or the new value, within the lag above.
   * - sample FIFO
     - any reset during a transfer
     - Both sides are emptied. A beat in flight is delivered before the reset
       acts or dropped, and captures then follow the reset rules above.
