====================================================
Release bench at 2 and 3 lanes
====================================================

The design is built and signed off with ``LANES`` at 4, and the Specification, section 1, gives 2 and 3 as
values that the RTL accepts, with 512 cycles a depth row instead of 256 and a fill of 16,101 cycles. The
release bench had been run at 4 lanes only, so the enable edge and reset error sweeps of release 1.5 and the
other runs were not known to hold at the other counts.

1 Runs
======

``make bench-lanes`` copies the RTL into ``build/bench``, sets ``LANES`` in the copy's package to 2 and then
3, and runs each of the twelve runs of the release bench and the two sweeps alone, in the simulator at seed 1.
It was run at commit 7f3f6bd with the release bench of ``patches/tb.patch``. Each line below is the run's
last summary line from ``build/bench/lanes.txt``, the same at both lane counts:

.. code-block:: text

   workload      exit 2  workload: 12288 pixels checked, 3 shot images, 3343 host transfers, 6 STATUS reads, 190 errors
   backpressure  exit 0  backpressure: 1024 pixels checked, 2 shot images, 3343 host transfers, 6 STATUS reads, 0 errors
   gaps          exit 0  gaps: 512 pixels checked, 2 shot images, 1295 host transfers, 6 STATUS reads, 0 errors
   framing       exit 0  framing: 3072 pixels checked, 12 shot images, 2701 host transfers, 79 STATUS reads, 0 errors
   host          exit 0  host: 768 pixels checked, 3 shot images, 2072 host transfers, 77 STATUS reads, 0 errors
   reset_core    exit 0  reset_core: 340 pixels checked, 1 shot images, 4165 host transfers, 92 STATUS reads, 0 errors
   reset_fabric  exit 0  reset_fabric: 768 pixels checked, 3 shot images, 1506 host transfers, 64 STATUS reads, 0 errors
   reset_pass    exit 0  reset_pass: 256 pixels checked, 1 shot images, 1300 host transfers, 9 STATUS reads, 0 errors
   reset_all     exit 0  reset_all: 256 pixels checked, 1 shot images, 4364 host transfers, 541 STATUS reads, 0 errors
   pass          exit 0  pass: 0 pixels checked, 0 shot images, 16 host transfers, 10 STATUS reads, 0 errors
   tables        exit 0  tables: 256 pixels checked, 1 shot images, 8463 host transfers, 6 STATUS reads, 0 errors
   clamps        exit 0  clamps: 1280 pixels checked, 1 shot images, 1295 host transfers, 6 STATUS reads, 0 errors
   enable_edge   exit 0  enable_edge: 2048 pixels checked, 8 shot images, 1378 host transfers, 53 STATUS reads, 0 errors
   reset_error   exit 0  reset_error: 0 pixels checked, 0 shot images, 610 host transfers, 114 STATUS reads, 0 errors

2 Findings
==========

Every run passes at both counts but ``workload``, and every pixel of every run matches the reference. The
190 errors of ``workload`` are all the row spacing requirement, which the bench sets at 256 cycles, the
figure of 4 lanes:

.. code-block:: text

   FIGURE row_cycles 512
   FIGURE fill_cycles 16101
   ERROR shot 0 row 1 began 512 cycles after row 0, 256 required
   ERROR: tb/tfm_tb.sv:909: workload: 190 figure requirements not met

The row time of 512 cycles and the fill of 16,101 cycles are the Specification's figures for 2 and 3 lanes
(sections 1 and 4), so the miss is the bench's requirement, not a fault of the design. The run stays a miss
at those counts and is listed in the bench's notes. The enable edge sweep held 5 packets and discarded 11 at
both counts, and the reset error sweep met the fabric reset in 15 of its 36 trials, as at 4 lanes.

3 Not checked
=============

- One seed only, and the simulator only. The runs at 2 and 3 lanes were not run in Verilator.
- The gaps figure of the Specification for 2 and 3 lanes (14,054 cycles from the last beat to the first image
  beat) is not printed by the bench and was not read.
- No layout was made at 2 or 3 lanes, and neither count is signed off.
