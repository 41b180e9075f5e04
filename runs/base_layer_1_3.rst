======================================================
Release 1.3 slice base layer: findings for release 1.4
======================================================

Release 1.4 changes the top in its metal layers alone, so the slice of release 1.3 stays the base layer of
every copy on the die. Against release 1.1 that slice has a clock tree of 7 levels and 854 buffers
against 9 levels and 556, a register spread of 42.0 ps at SS against 21.6 ps, memory leads of -6.2 to
77.9 ps at SS against the planned 40 to 60 ps, 317 more hold buffers and 2.0% more leakage at SS, with an
SLVT share of 16.10% over both levels against 13.58% (Release 1.3: spare cells and re-closure, section
4). This record measures where those differences sit, from reports on release 1.3's layouts, and
says what the next base layer should do about them. No layout was changed and no trial was run.

1 Layout measured
=================

The slice was rebuilt by ``make signoff`` from an empty build folder in the work tree at commit ecb2b06.
No RTL, constraint, layout script, technology file or tool hook changed between 5c48486 and that commit
(``git diff 5c48486 ecb2b06``), and the later commits and uncommitted changes of the work tree touch no
input of the slice's stages. The layout is therefore that of run ``slice K4``. Its views were compared
with the hand-off checksums of release 1.3 (Hand-off views of releases, section 4), as below.

=========================  ==========================  ===========================================
File                       sha256 (first 16 digits)    Against release 1.3's hand-off
=========================  ==========================  ===========================================
``final.def``              e435c7d991e72497            same
``final.v``                ddeef3e19acdf860            same
``final.spef``             adcceb526ad7f173            same
``tfm_slice.lef``          3db492790aacdbd9            same
Liberty at SS, TT, FF      77f2beda, 655fa3d2,         same
                           1c254a30
``final.gds``              25ebae98a6c86ec9            differs (release: fdd655be5064d4ed)
=========================  ==========================  ===========================================

The GDS is written from ``final.def`` by the merge script, and its library record carries the time of
its writing in this build. The DEF that it is made from matches. The GDS itself was not compared with
release 1.3's, whose file is not kept, and its match is not shown.

Every figure below comes from the targets of ``flow/measure.mk`` named in section 7, run once on
``build/tfm_slice`` with ``THREADS=4``, or from the stage logs and reports of the same build. Release
1.1's layout was not rebuilt: its figures are those of the committed records, cited where used.

2 Hold buffers by endpoint group
================================

2.1 Groups
----------

``make hold-budget-slice`` gives each hold buffer to the endpoint that it pads, as ``make hold-budget``
did for release 1.1 (Hold and clock-latency recovery, section 3.2). The groups of both releases are
given below.

==========================  =======================  =======================  ==========
Group                       Release 1.1, buffers     Release 1.3, buffers     Difference
                            (endpoints)              (endpoints)
==========================  =======================  =======================  ==========
Scan shift (Q to SI)        281 (234)                382 (292)                +101
Input ports                 269 (140)                329 (143)                +60
Memory inputs               84 (84)                  245 (230)                +161
Register to register        115 (93)                 133 (111)                +18
Output ports                64 (64)                  41 (41)                  -23
Total                       813                      1,130                    +317
==========================  =======================  =======================  ==========

Half of the increase is at the memory inputs, a third at the scan shift. Both follow from the tree
(section 4). The input ports take 2.3 buffers an endpoint against 1.9; their shortfall before repair is
24.5 ps on average on the final layout (uncertainty 8.0, clock OCV 15.8, hold time 4.6, less 5.9 ps of
data delay), and the records of release 1.1 hold no such split of its layout to compare with.

2.2 Stages
----------

The same count on the tree stage's, the route stage's and the final database gives what each stage
added (``hold_groups.slice.rpt``):

::

    Group                           cts    route    final   +route   +final   Ends  From port  From reg
    scan shift (Q to SI)            178      179      382       +1     +203    292          0       382
    input ports                     191      208      329      +17     +121    143        329         0
    memory inputs                   235      235      245       +0      +10    230          0       245
    register to register             52       52      133       +0      +81    111          0       133
    output ports                     41       41       41       +0       +0     41          0        41
    total                           697      715     1130      +18     +415

The tree stage placed 697, routing 18 and the timing ECO 415. The route stage repairs setup only, but its
setup repair on global routes inserted 17 and then 1 hold buffer where its own changes would have broken
hold (``route.log``). The ECO found hold at +2.9 ps on extracted wires, under the 3 ps margin
(``eco.rpt``), and its rounds added 415, 203 of them on scan hops and 121 at input ports. With every hold
buffer taken out, the tree stage's placement estimates put 86 scan ends under the margin and global
routes found again on the final layout put 96 (``hold_shortfall.slice.cts.rpt`` and ``.final.rpt``),
while the ECO padded 292 on extraction. Neither estimate sees what extraction sees on the scan hops.
Release 1.1's buffers were not counted by stage.

2.3 Scan hops and memories
--------------------------

The scan shift buffers sit on the hops between leaves of the tree. Of 8,680 hops from a flop's output to the
next flop's scan input, 7,269 stay on one leaf and none of them is padded. The other 1,411 cross to another
leaf, and 289 of those carry 379 buffers (``tree_timing.slice.rpt``). The chains are regrouped by leaf after
the tree, so the crossings grow with the number of leaves: release 1.3 has 695 against 423 (section 4.1).

The memory buffers sit at nine memories, 216 of them at the seven that lead their registers by less than
20 ps at TT (section 4.3).

3 Leakage by cell kind and threshold
====================================

3.1 Split
---------

``make leakage-split-slice`` sums the leakage of each instance of the final database at SS by kind, from
the names that the flow gives its cells, and by threshold. The total of 3,275.6 uW is the 3.276 mW that
``make power-split`` gave for the release. The slice has no RVT cells.

================  ========  ==========  =======  =========  =========  ==========
Kind              Cells     Leak uW     Share    LVT uW     SLVT uW    SLVT cells
================  ========  ==========  =======  =========  =========  ==========
Macros            18        2,320.2     70.83%   n/a        n/a        n/a
Combinational     36,554    602.2       18.38%   198.0      404.1      8,713
Registers         8,693     249.4       7.61%    215.5      33.9       200
Repair buffers    3,390     80.0        2.44%    25.8       54.2       966
Clock tree        870       15.0        0.46%    15.0       0          0
Spares            594       5.9         0.18%    5.9        0          0
Hold buffers      1,130     2.8         0.09%    2.8        0          0
Port buffers      20        0.1         0.00%    0.1        0          0
Taps              5,021     none        0        none       none       0
Fill and decap    70,613    none        0        none       none       9,595
Total             126,903   3,275.6     100%     463.1      492.2      19,474
================  ========  ==========  =======  =========  =========  ==========

Registers include the FFT's clock gate. Taps, fill and decap have no timing view and so no leakage. The
51,251 standard cells with a view leak 955.4 uW, of which 492.2 uW is in the 9,879 SLVT cells (0.0498 uW a
cell against 0.0112 for LVT). The spares take 5.9 uW: 0.18% of the slice's leakage and 0.62% of its standard
cells'. Each SLVT cell priced against its LVT twin in the same session costs 0.0420 uW more on average,
415.1 uW over all of them.

3.2 Against release 1.1
-----------------------

Release 1.1's leakage was recorded as a total (3.211 mW at SS) and its SLVT cells as 8,189 of 55,096
instances, fill and decap left out (Hold and clock-latency recovery, section 3.1). Release 1.3 has 9,879
of 56,290 (17.55%). The difference of +64.6 uW is priced below at release 1.3's means. Release 1.1 was
not split by kind. These rows are therefore estimates, and their sum leaves 18.2 uW unexplained.

======================  ======  ============================  ===========
Change                  Cells   Price a cell                  Estimate uW
======================  ======  ============================  ===========
SLVT cells              +1,690  0.0420 uW over the LVT twin   +71.0
Tree buffers            +298    0.0172 uW                     +5.1
Spares                  +594    measured                      +5.9
Hold buffers            +317    0.0025 uW                     +0.8
Sum                                                           +82.8
Measured difference                                           +64.6
======================  ======  ============================  ===========

The SLVT cells carry the rise: the spares, the hold buffers and the larger tree together come to about
12 uW. ``vt_stages.slice.rpt`` counts the SLVT cells of each stage's DEF as the SLVT share check counts
them:

==============  =========  ======  ======  =====================================================
Stage           Instances  SLVT    Share   Change
==============  =========  ======  ======  =====================================================
Placement       54,073     8,057   14.90%
Clock tree      55,781     5,640   10.11%  -2,417, the tree stage's repair
Routing         55,875     9,882   17.69%  +4,242, setup repair on global routes
Final           56,290     9,879   17.55%  -3
==============  =========  ======  ======  =====================================================

The route stage's setup repair met 12 failing endpoints (worst -6.2 ps on global routes) by resizing
5,651 cells, 4,482 of them to another threshold, mostly on paths that met (``route.log``). That stage
sets the slice's SLVT count. Release 1.1's counts by stage were not recorded.

4 Clock tree
============

4.1 Cause of the change
-----------------------

The tree's settings are those of release 1.1. ``git diff e33ffd1 5c48486`` shows no change to
``flow/slice/cts.tcl``, the tree hook, ``flow/technology.tcl``, ``flow/slice/corners.tcl``,
``flow/slice/floorplan.tcl`` or the constraints. What reaches the tree builder differently is the placed
slice, through three changes:

* the spare islands (``flow/spares.tcl``, called by ``flow/slice/place.tcl`` after the scan stitch):
  594 cells in 27 islands, made after the first global placement, held out of repair and fixed after
  the first legalisation;
* the scan stitch and the reorder of the tree stage pass over the spare flops;
* the thread count of synthesis, floorplan, placement and the tree stage, 4 in the Makefile of e33ffd1
  (routing and the ECO already ran at 8) and 8 since commit 5332062.

The synthesis change of the release (a module held whole, with a tie cell per constant output) applies to
the top only, and the slice's RTL list gains the revision wrapper, which no slice unit instantiates.

On the release 1.3 layout the tree is shaped by its leaf cells, not by the register density or the leaf
diameter (``clock_leaves.cts.rpt``):

==========  ======  =========  =============  =============
Leaf cell   Leaves  Registers  Mean a leaf    Mean span um
==========  ======  =========  =============  =============
BUFx4       602     6,528      10.8           4.3
BUFx8       56      1,131      20.2           7.7
BUFx12      37      1,033      27.9           8.3
==========  ======  =========  =============  =============

The leaf span has quartiles of 3.5, 4.1 and 5.5 um against the 14 um limit, and the median register has
131 registers within a 14 by 14 um window round it (a quarter of them 76 or fewer), and a leaf of 20
registers fits under the limit almost everywhere. The 100 leaves that come within 1 um of an island hold
13.1 registers on average and the others 12.4, and the islands do not shrink the leaves near them. The
builder made 715 leaf buffers (695 after 20 left with the memories) of about 12 registers each, where
release 1.1 had 423 of about 20 (Hold and clock-latency recovery, sections 1.5 and 2.9), and 139 buffers
above them against 133. Of the 298 further buffers, 292 are leaves. Above the smaller leaves the tree has
7 levels instead of 9, and its insertion at SS is 255.0 ps against 306.2 ps.

Why the builder drove most leaves with BUFx4 in release 1.3 is not established. Its input differs from
release 1.1's by the islands and by the thread count together, and during release 1.1's closure the same
settings already gave 8 or 9 levels as the cells placed before the tree changed (Hold and clock-latency
recovery, section 2.9).

4.2 Spread
----------

The spread of 42.0 ps at SS is behind the FFT's clock gate (``tree_timing.slice.rpt``):

::

      Corner Depth  Gated  Registers      Mean     Least      Most    Spread
      SS     6      no          6336     254.1     241.8     263.5      21.6
      SS     6      yes         1404     258.1     250.7     283.9      33.1
      SS     7      no           952     256.3     249.8     262.6      12.8
      SS     all    no          7288     254.4     241.8     263.5      21.6
      SS     all                8692     255.0     241.8     283.9      42.0

The 7,288 ungated registers spread over 21.6 ps, as the whole slice of release 1.1 did. The 1,404
registers behind the gate hang on 66 leaves of their own, and the eight latest leaves of the slice are
among them, their latest registers at 275.8 to 283.9 ps, up to 20.4 ps after the latest ungated
register. The tree builder's report of the tree stage gives the gate 209.1 ps ahead of its last register,
against 177.7 ps in release 1.0 (Hold and clock-latency recovery, section 1.5), and lets it pass the
skew limit of 25 ps. On placement estimates the tree stage read a spread of 26.2 ps at SS (``cts.rpt``),
and the 42.0 ps appear on the routed slice.

4.3 Memory leads
----------------

Each memory is clocked by a branch from an ungated tree net within 80 um, chosen for a lead of 50 ps at TT
over the registers that feed it (Specification, section 10.4). The leads of the routed slice are below,
with the hold buffers at each memory's inputs. Leads are the mean register arrival less the memory's
clock pin arrival, at TT against the registers that feed the memory, and at SS against all registers.

=======================  =============  ===========  ==========  ==========  =====
Memory                   Branch from    Nearest      Lead TT     Lead SS     Hold
                         (depth)        depth 2, um  feeding ps  all ps      bufs
=======================  =============  ===========  ==========  ==========  =====
u_ascan0 to u_ascan3     2              5.3 to 40.3  50.3-55.8   75.0-77.5   0
u_row_buffer             2              46.7         43.8        62.9        0
u_state_a_hi             3              73.0         20.2        24.5        0
u_state_a_lo             2              62.3         39.5        52.0        0
u_state_b_hi             4              115.2        -4.1        -6.2        54
u_state_b_lo             3              104.6        16.0        25.7        27
u_state_c_hi             4              136.9        -2.9        -4.5        8
u_state_c_lo             3              126.2        13.5        22.4        9
u_table0_hi              2              78.6         46.1        66.0        0
u_table0_lo              2              74.0         30.1        46.4        26
u_table1_hi              2              43.6         55.9        77.9        0
u_table1_lo              2              43.2         47.2        68.1        3
u_table2_hi              3              94.6         17.7        24.6        25
u_table2_lo              4              83.9         -3.6        1.7         38
u_twiddle                3              89.9         19.1        30.7        55
=======================  =============  ===========  ==========  ==========  =====

A branch takes 48 to 84 ps at TT from its source net's driver to the memory pin, and the registers arrive at
187.5 ps on average. With a branch of about 53 ps, a lead of 50 ps needs a source net at about 85 ps or
earlier, which in this tree is depth 2 (71.2 to 81.9 ps) and not depth 3 (96.1 to 121.8 ps). In release 1.1
the registers arrived at 225.6 ps, and a source could arrive 38 ps later for the same lead. The seven
memories with no depth-2 net within the 80 um reach (state banks b and c, table bank 2 and the twiddle
memory) lead by -4.1 to 19.1 ps and hold 216 of the 245 memory hold buffers. Against all registers at SS the
leads run from -6.2 to 77.9 ps, where release 1.1 had 26.5 to 81.4 ps (Integration notes, section 4.2). Only
two memories lie within the plan's 40 to 60 ps at SS and eight at TT against their own registers. The tree
stage's report already read leads of -10.3 to 60.0 ps at TT (``cts.rpt``).

5 Reconciliation with the release records
=========================================

Every figure of the release records that this record measured again is compared below.

=====================================  ================  ===========================================
Release record or stage log            Measured here     Reason of any difference
=====================================  ================  ===========================================
7 levels, 854 tree buffers             7 levels, 870     854 is what the builder made. 20 left with
                                       tree cells        the memories and 36 branch cells (18 feeds
                                                         and 18 drivers) were added: 834 + 36 = 870
715 leaf buffers, 8,711 sinks          695 leaves,       The same 20 buffers. 8,711 sinks are 8,692
                                       8,692 registers   register and 19 memory clock pins
Spread 42.0 ps at SS                   42.0 ps           none
Memory lead -6.2 to 77.9 ps at SS      -6.2 to 77.9 ps   none
Hold buffers 1,130 (+317)              1,130             none
Leakage at SS 3.276 mW (+2.0%)         3,275.6 uW        none
SLVT share of the slice 17.55%         9,879 of 56,290   none. Fill and decap are left out as the
                                       (17.55%)          check does, taps and macros counted
SLVT share of both levels 16.10%       not measured      the top was not measured (section 8)
=====================================  ================  ===========================================

6 Next base layer
=================

None of the steps below was tried. Each names the finding that it answers.

* Hold the tree's figures in the flow check. The stage reports give the spread and the memory leads, but
  the flow check holds neither, nor the levels and leaves. The change of this release first showed in
  the records after sign-off. Bars on the leaf count and the memory leads (40 to 60 ps) at the tree stage,
  and on the spread at SS on the routed stages (release 1.1: 21.6 ps), would stop the flow where the
  change arises (sections 4.1 to 4.3).
* Bound the leaves. A leaf cluster of about 20 registers gives back release 1.1's leaf count. The cluster
  sizes of 16 to 32 tried in release 1.1 (Hold and clock-latency recovery, section 2.9) changed the skew
  with them, so the bound needs its hold count read with it.
* Balance the gated subtree. The FFT's 1,404 registers carry all of the spread above 21.6 ps. A gate
  placed at the centre of its registers, or a skew limit met behind the gate, takes that out, and with it
  part of the register-to-register and scan-hop buffers.
* Branch the memories early. With 187.5 ps of insertion at TT only depth-2 nets are early enough, and
  seven memories have none within 80 um. A branch from the first level or an early trunk toward the state
  and table banks would give back about 216 hold buffers.
* Cross fewer leaves in the chains. Each of the 1,411 leaf crossings of the chains carries the skew
  between two leaves, and 289 of them are padded. A reorder that crosses between leaves of one parent
  buffer keeps more of the clock path shared.
* Hold the SLVT count at routing. The route stage's setup repair set 4,242 cells to SLVT on global
  routes for 12 endpoints that missed by at most 6.2 ps. A repair of the failing paths' cells alone, or a
  leakage price at that stage, would take back most of the +71 uW that the SLVT cells cost.
* Keep the spares. They cost 5.9 uW, 0.18% of the slice's leakage.
* Separate the causes before changing the flow: the release 1.3 slice rebuilt at 4 threads, and once
  without islands, would tell which of the two moved the tree builder.

7 Commands
==========

The figures were made with the targets of ``flow/measure.mk`` and the scripts that this record is
committed with, on the build of section 1 (``DIR`` is a folder outside the build folder):

==============================================================  =============================================
Command                                                         Reports
==============================================================  =============================================
``make base-layer-slice MEASURE_DIR=DIR THREADS=4``             all of the three below, in under a minute
``make hold-budget-slice``                                      ``hold_buffers.slice.{cts,route,final}.rpt``,
                                                                ``hold_shortfall.slice.{cts,final}.rpt``,
                                                                ``hold_groups.slice.rpt``
``make leakage-split-slice``                                    ``leakage_split.slice.rpt``,
                                                                ``vt_stages.slice.rpt``
``make clock-tree-slice``                                       ``clock_leaves.place.rpt``,
                                                                ``clock_leaves.cts.rpt``,
                                                                ``tree_timing.slice.rpt``
``make test-base-layer-slice MEASURE_DIR=DIR THREADS=4``        each script refusing a bad input
``sha256sum build/tfm_slice/final.*``, views                    section 1
``git diff e33ffd1 5c48486``, ``git log``                       section 4.1
==============================================================  =============================================

The builder's counts (buffers made, levels, leaf buffers, sinks) and the gate's lead are from the tree
stage's log ``build/tfm_slice/cts.log``, and the route stage's repairs from ``route.log``, ``eco.log``
and ``eco.rpt`` of the same build. The GDS time was read from its first record with Python's ``struct``.

``make test-base-layer-slice`` passed: the stage comparison refused a buffer table whose rows miss its
total, the leakage split a missing database, the stage count an empty DEF, the tree report a placed
database without a tree, and the tree timing an empty parasitics file, each with exit 1 and its message.
Each of the four targets was also run once on an empty slice folder (``SLICE_DIR``) and stopped with an
error on its first database.

8 Not checked
=============

* Release 1.1 was not rebuilt. Its leaf cells, its hold buffers by stage, its leakage by kind and its SLVT
  count by stage were not measured. The comparisons of sections 2.2, 3.2 and 4.1 rest on release 1.3's
  figures and the release 1.1 totals, and the leakage estimate leaves 18.2 uW unexplained.
* Why the builder chose BUFx4 leaves is not known (section 4.1), and the thread count and the islands
  were not separated.
* The top was not measured, so the SLVT share over both levels (16.10%) was not made again.
* The GDS was not compared record by record with release 1.3's, which is not kept.
* Leakage was split at SS only. Taps, fill and decap have no timing view and count without leakage.
  Switching and internal power were not split.
* The input ports' extra 60 buffers were not traced to a cause.
