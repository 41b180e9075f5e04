============================================
Functional ECO procedures of a routed layout
============================================

1 Library
=========

The Tcl procedures in ``eco/lib`` change the logic of a routed level in place. They find cells and nets by
the RTL's register and port names, connect new or spare cells to them, route the touched nets again by
incremental global and detailed routing, and compare every wire with the start layout. They are written
for OpenROAD's commands and database API and live in the namespace ``change``, because the router keeps
commands of its own under ``eco``. A change script reads the level as its final stage does, sources every
file of the library, and then calls the procedures in the order of section 2.

.. code-block:: tcl

   source flow/technology.tcl
   source flow/top/corners.tcl
   foreach file [lsort [glob eco/lib/*.tcl]] {
     source $file
   }
   read_top_design $start

The library contains the files below.

==================  ========================================================================================
File                Procedures
==================  ========================================================================================
``query.tcl``       ``index_registers``, ``register``, ``register_output``, ``port_source``, ``port_copy``,
                    ``net_driver``, ``net_loads``, ``driver_location``, ``cell_output``, ``find_inst``,
                    ``find_net``, ``centre``, ``distance``, ``plain_name``
``netlist.tcl``     ``start``, ``note``, ``new_net``, ``new_cell``, ``insert_after``, ``connect``,
                    ``disconnect``, ``touch``, ``touched_nets``, ``new_cells``, ``join_chain``,
                    ``nearest_chain_flop``, ``write_chain_report``
``spares.tcl``      ``take_spare``, ``nearest_spare``, ``free_spares``, ``spare_islands``, ``spare_is_free``,
                    ``spare_tie_high``, ``spare_tie_low``, ``taken_spares``
``place.tcl``       ``place_new_cells``, ``new_cell_targets``, ``target_of``, ``nearest_fill_run``
``route.tcl``       ``begin_routing``, ``route_touched``, ``compare_wires``, ``changed_nets``,
                    ``wire_signatures``, ``save_wire_signatures``, ``read_wire_signatures``
``timing.tcl``      ``corner_slacks``, ``changed_pins``, ``report_changed_paths``
``held_route.tcl``  ``hold_net_wiring``, ``hold_wiring``, ``route_branches`` (section 8)
==================  ========================================================================================

The procedures were taken out of the scripts of the release 1.2 change (STATUS[4] reset seen and ID
0x54464D02), which was made on the routed top of release 1.1. Replayed with the library on that database,
the change gave a patched DEF identical to release 1.2's. Its own scripts, patches and make stages stay at
commit 1634582, from which release 1.2 is rebuilt, and the record STATUS reset seen ECO on the routed top
describes the result.
The procedures write no file apart from the record and the files named in their arguments.

2 Metal-only change
===================

A metal-only change adds no cell. Every gate that it needs is a spare that stands placed and tied off in
the layout, so the base layers stay as released and only the wires and vias of the touched nets change.
The calls follow the order below.

====  ==================================================  ==================================================
Step  Call                                                Keeps
====  ==================================================  ==================================================
1     ``change::start u_host_if/ $record``                prefix of new names, the record channel, and
                                                          empty lists of new cells, spares and touched nets
2     ``change::corner_slacks {SS FF TT}``                nothing, the slacks are returned for the record
3     ``change::begin_routing``                           signature of every routed net, and the global
                                                          router's start state
4     ``change::index_registers u_host_if/``              registers of the unit by RTL name
5     ``change::register_output``, ``port_source``        nothing, nets are returned
6     ``change::take_spare`` for each gate of the change  the spare among the taken ones, and every net
                                                          whose pins it moved among the touched nets
7     ``change::route_touched $drc_file``                 nothing, the router's markers go to the file
8     ``change::compare_wires``                           nothing, the count is returned and recorded
9     ``change::report_changed_paths {SS FF TT}``         nothing, the slacks are recorded
====  ==================================================  ==================================================

``begin_routing`` must run before the first edit, because the incremental global router takes the start
state when it is called and the signatures must be those of the start. Extraction (``hook_extract``) runs
before step 2 and again before step 9.

``register_output`` returns the net on the register's QN pin. Every flop of the kit drives QN only, so that
net carries the complement of the RTL signal, and the change must be built from complements.
``port_source`` follows an output port back past the buffers that repair placed, to the logic net that
drives them. ``port_copy`` returns the copy of an input port in its buffer tree that is driven nearest to
a given point, so that a new gate does not load the port's far end.

3 Spares
========

Spares stand in islands of 22 cells, named ``spare_<island>_<role>``. Grid islands are named ``g00`` and
on, the slice's islands at its control registers ``c1`` and ``c2``, and the top's islands at its host
registers ``h1`` to ``h4``. Every input of an island sits on the net ``spare_<island>_lo``, which the
island's ``tielo`` drives, every output is open, and every spare is fixed. The roles are listed below, and
every master carries the suffix ``_ASAP7_75t_L``.

=========================  ============  =========================  ============
Role                       Master        Role                       Master
=========================  ============  =========================  ============
``tielo``                  TIELOx1       ``nor3``                   NOR3x1
``tiehi``                  TIEHIx1       ``and4``                   AND4x1
``sdf0``, ``sdf1``         SDFHx1        ``aoi22``                  AOI22x1
``inv0``, ``inv1``         INVx2         ``oai22``                  OAI22x1
``buf0``, ``buf1``         BUFx2         ``ao21``                   AO21x1
``nand2a``, ``nand2b``     NAND2x1       ``oa21``                   OA21x2
``nor2a``, ``nor2b``       NOR2x1        ``xor2``                   XOR2x1
``nand3``                  NAND3x1       ``and2``                   AND2x2
``or2``                    OR2x2
=========================  ============  =========================  ============

``take_spare KIND OUTPUT PINS`` takes the free spare of a kind that stands nearest to a point. The kind is
a role, or a role without the letter or digit that numbers its copies (``nand2`` takes ``nand2a`` or
``nand2b``, ``sdf`` takes ``sdf0`` or ``sdf1``). The point is the mean of the cells that drive the nets in
``PINS``, or the one given by ``-near {x y}``, and ``-islands {h*}`` narrows the search to islands whose
names match. Each input named in ``PINS`` leaves the tie net for the net given. The value ``1`` connects the
input to the island's ``tiehi``, which then drives ``spare_<island>_hi``, and the value ``0`` or an input left
out stays tied low. The output drives a new net named ``OUTPUT`` under the change's prefix. A spare flop
keeps SE and SI tied low unless they are named, so it stays off the scan chains. A spare counts as free
while every input is on its tie net and every output is open, so a spare once taken is never offered
again.

Spare gates, ties and tie nets carry dont_touch to keep timing repair away, and the database refuses every
pin edit on an object that carries it. ``connect`` clears the flag for its edit and sets it again, so a
taken spare keeps it. The revision ties beside the ID register (``spare_rev<b>_tiehi`` and
``spare_rev<b>_tielo``) belong to no island and are not offered by ``take_spare``.

4 Comparison of the routed result
=================================

``begin_routing`` keeps a signature of every routed net: wire length, entry count, bounding box and a
CRC-32 checksum of every wire entry (opcode, data and coordinates). ``compare_wires`` computes the
signatures again after routing and counts every net whose signature changed, every new net and every net
that lost its wire. The count is recorded as ``nets_rerouted``, beside ``nets_touched``, and each changed
net that the change did not touch is named as a neighbour that the router moved.

Length and box alone miss a wire that the router moved to another track or layer over the same span. On
the final databases of release 1.1 and 1.2 they counted 62 rerouted nets, where the sign-off's frozen
check counted 64. The checksum counts 64 as well, and the two more are ``net20023`` and
``u_host_if/_1714_``, whose wires kept their length, entry count and box. ``save_wire_signatures`` and
``read_wire_signatures`` write and read the signatures of one database, so that two databases that no
session holds together can be compared with ``changed_nets``. A line that does not hold a name and seven
figures stops the reading with an error.

5 Changes with new cells
========================

A change that needs a cell that no island holds, or more cells than the islands nearby hold, adds cells
and changes the base layers. ``new_cell NAME MASTER PINS`` creates the cell under the prefix and gives
each open output a new net (``NAME_out``). ``insert_after NET NAME MASTER PINS ROOT`` puts a gate between a
net and all its loads. ``join_chain`` puts a new register into the scan chain of its clock, just ahead of
the chain flop nearest to it and on that flop's clock leaf and scan enable, and ``write_chain_report``
writes the chain report with that chain one flop longer.

``place_new_cells FILLERS PREFIX`` then places the new cells. Each cell's target is the mean of the drivers
of its inputs and the loads of its output, found for cells that pull on each other by 20 rounds of
relaxation, with clock, scan enable and scan input left out. Each cell takes the run of abutting fill cells
in one row within 15 um that holds it nearest to its target. The run is removed and the cell placed at its
start. The new cells are legalised with every other cell locked, the gaps are filled again with fill
cells whose names begin with ``PREFIX``, and every new cell that the legaliser moved is recorded. Steps 7
to 9 of section 2 follow as for a metal-only change.

6 Mapping a change onto spares
==============================

``eco/map_release_1_2.py`` tells whether the islands of a placed top can build the change of release 1.2
in metal, and which spares it would take. It reads the change's cells from ``eco/release_1_2_cells.csv``,
one row a cell with its master, its function and its inputs in pin order. Each input names its source in
one of the forms below.

================  ===========================================================================================
Source            Net
================  ===========================================================================================
``reg:NAME``      QN of the register of that RTL name under ``u_host_if/``
``cell:NAME``     output of another cell of the change
``port:NAME``     logic net behind an output port (the root of a read-data multiplexer)
``in:NAME``       copy of an input port in its buffer tree
================  ===========================================================================================

Every cell gets a point, the mean of the registers and port drivers that it reads, and a cell fed only by
the change takes the mean of its inputs' points. The cells are then mapped in the order of the file. Each
cell takes the first of its function's builds that fits in one island, trying the ``h`` islands from the
nearest and then every other island from the nearest, and no spare is taken twice. A build is a short
netlist of spare kinds, for example AND5 as AND4 and AND2, or OAI21 as OAI22 with B2 tied low. Before any
mapping, every build is evaluated over its whole truth table against its function, and a build that
differs stops the script. The script prints two tables in reStructuredText (each cell with its spares,
island and the distance of its farthest spare from its point, then the spares used and left over in each
island), and it exits 1 when a cell finds no island, a register is missing from the layout or the DEF holds
no island.

.. code-block:: sh

   python3 eco/map_release_1_2.py --def build/tfm_top/placed.def --out build/tfm_top/release_1_2_map.rst

7 Record
========

``note`` writes one line a fact to the record channel given to ``start``, with the key in a column of 18
characters. The keys are listed below.

======================  ==================================================================================
Key                     Value
======================  ==================================================================================
``spare_taken``         spare, its output net, distance from the point searched from, and that point (um)
``spare_tie_high``      the island's ``tiehi`` when it first drives a taken spare's input
``chain_insert``        new register and the chain flop that it stands ahead of
``removed``             fill cell taken out for a new cell, with its master
``added``               new cell, master, place and target (um)
``added_fill``          fill cell put into the rest of a run
``moved_by_legaliser``  new cell that the legaliser moved from its run
``rerouted``            net whose wires were removed for routing
``rerouted_neighbour``  net that the change did not touch and whose wire changed
``unrouted_now``        net that had a wire at the start and has none now
``nets_touched``        nets whose pins the change moved, new nets included
``nets_rerouted``       nets whose signature differs from the start
======================  ==================================================================================

8 Routing new branches with every other wire held
=================================================

``route_touched`` (section 2) routes the touched nets again from their pins, so each of them gets a new
wire on any layer that the flow allows, and the router may move a neighbour to make way. Both would redraw
masks that stay fixed after a base-layer tape-out. A change in the lower metal layers alone therefore keeps
every existing wire and routes only new branches, in the steps below.

====  ========================  ================================================================================
Step  Tool                      Result
====  ========================  ================================================================================
1     ``change.py edit``        the changed DEF, with the spares joined to their nets and the wiring to the pins
                                that a spare took over pruned, and a scratch DEF for the router
2     ``held_route.tcl``        in a scratch session, ``hold_wiring`` turns every wire into special wiring of
                                its own net and ``route_branches`` routes the branches between a bottom and a
                                top layer
3     ``change.py classify``    the router's markers read; a branch whose source pin has no clean access takes
                                the next nearest pin of its net in the next round
4     ``change.py splice``      the branches' wiring added to the changed DEF, after a check that every shape
                                lies on an allowed layer
====  ========================  ================================================================================

A branch joins a spare's pin to the nearest pin of the net that it joins (a sink's pin, or the driver's),
and ends on that pin's access, not on the wire. In the scratch DEF the touched net carries only the two
pins of its branch, and the rest of the net, with its wiring, stands beside it as the net
``NAME__held``. The router reads regular wiring as sound but free to rip up, so a held wire must be special
to stay where it is. A marker between a branch and its own ``__held`` part is not a fault, since both are
one net in the changed DEF. ``eco/lib/def_wiring.py`` reads and writes the NETS section of a DEF as
written, so that a DEF read and written again equals its input byte for byte, and the splice changes only
the nets that it names.

Pruning removes every via and wire end on a pin that a spare took over, then every dead end that reaches
no remaining pin, and a segment that keeps only part of its length is drawn again over that part. It stops
with an error when the rest of the wire no longer joins every remaining pin. Antenna repair is off in the
scratch session, because it would add diode cells, so the sign-off's antenna check judges the result.

9 Change of release 1.4
=======================

The metal-only change of release 1.4 (STATUS[5] fabric reset seen and ID 0x54464D03 on release 1.3's routed
top) keeps its files in this folder: the make include ``fabric_reset_seen.mk`` with its hand-off include
``fabric_reset_seen_handoff.mk``, and in ``fabric_reset_seen/`` the RTL and bench patches, the change
record, the scripts of each step, and the sign-off configuration ``tfm_top_r03.toml`` with its design file
``tfm_top_r03.json``. Release 1.5 holds the change in its RTL and lays the top out again from synthesis, so
the patches no longer apply and the Makefile and CI no longer include these files. They run at commit
6ebe880, where ``make signoff`` and then ``make signoff-r03`` rebuild release 1.4, and the record Release
1.4: STATUS[5] by a metal-only change gives the result.
