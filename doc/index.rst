Uddevalla-NCS
=============

Uddevalla-NCS is a handset modem's LTE neighbour-cell detector. It takes
candidates from a PSS search, captures two windows of samples from two receive
antennas around the SSS occurrences, correlates them with all 336 SSS
sequences of the candidate's PSS identity over a range of half-sample lags,
resolves the frame timing, ranks the best eight cells and confirms them on
CRS. It is built in ASAP7 at 1.0 GHz as a top level with one feed partition
and four correlator slices.

* `Specification <specification.rst>`_: the design, its levels, clocks,
  resets, data flow, throughput, floorplan, power grid and scan, with the
  derivation of its main sizes.
* `Interfaces <interface.rst>`_: every port, the command and result formats,
  the register ring, the buses between partitions and the order of requests
  that meet.
* `Algorithm <algorithm.rst>`_: sequences, IFFT arithmetic, quantizer,
  correlation, pairing, sorter and CRS confirmation.
* `Partition budgets <budgets.rst>`_: the port budgets of the feed and the
  slice, derived from the top's timing.
* `Design review <design_review.rst>`_: the review findings, their fixes and
  the runs that cover them.
* `Integration notes <integration.rst>`_: what the chip needs to connect, time
  and power the block.
