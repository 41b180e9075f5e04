============================================
STATUS reset seen: functional ECO of the top
============================================

This change adds STATUS[4] (reset seen) and moves ID to 0x54464D02 in the top's fabric-domain register
block, as an ECO on the routed top of release 1.1. Interface section 5.3 gives the bit, and Specification
section 10.5 the path of the core reset into the fabric domain. The slice is not touched, and the frozen
RTL, bench and layout scripts still build release 1.1.

1 Files
=======

The change is made of the files below. Make applies the patches to copies in ``build/status_reset_seen/src``.

=================  =========================================================================================
File               Content
=================  =========================================================================================
``rtl.patch``      ``host_fabric``: the ``reset_seen`` register, its clear on a STATUS write, STATUS[4] and
                   the new ID
``tb.patch``       the bench's record of STATUS[4], the new ID and the runs that test the bit
``eco.tcl``        the layout ECO on release 1.1's final top database
``patch.tcl``      procedures of the ECO: queries by register and port name, cell insertion, placement in
                   fill, wire comparison and reports
``final.tcl``      final database, netlist, parasitics and constraints after the ECO
``region.py``      placement picture of the region around the new cells
=================  =========================================================================================

The make targets are listed below. Each stage runs again only when the content of an input changed.

====================  ======================================================================================
Target                Result
====================  ======================================================================================
``rs-src``            patched RTL and bench
``rs-synth``          the patched top synthesised again with the frozen settings, the reference netlist
``rs-patch``          the ECO on ``build/tfm_top/final.odb``, written as ``patch.odb`` with ``patch.rpt``
``rs-gds``            final database, netlist, SPEF, SDC, merged GDS and pictures
``signoff-eco``       the sign-off of ``signoff/tfm_top_eco.toml`` and the own checks on the changed top
``handoff-eco``       hand-off views of the changed top in ``build/handoff_eco``
``ci-eco``            the patched bench under the sign-off, and the ECO through routing and GDS
====================  ======================================================================================

2 Netlist patch
===============

The patch adds one register and 15 gates and removes no logic cell. Its sources are found by the RTL's names:
the output of each register (``read_sel``, ``phase``, ``data_addr``, ``u_alive_sync.stage2`` and
``u_fabric_reset_sync.stage2``), the logic net behind each output port past the buffers that repair placed
(``ahb_hreadyout`` and the three changed read-data bits), and the copy of ``ahb_hwdata[4]`` in the port's
buffer tree nearest to the new gates. All flops have inverting outputs, so every source is a complement.

=====================================  ============  ==============================================================
Cell                                   Type          Function
=====================================  ============  ==============================================================
``u_fabric.reset_seen$_SDFFE_PP1P_``   SDFHx1        the register, named as synthesis names it
``rs_addr_a`` to ``rs_addr_d``         AND4x1        ``data_addr[16:1]`` all 0
``rs_first``                           NOR2x1        ``data_addr[0]`` and ``phase[0]``
``rs_status``                          AND5x1        data address 1 in a phase with ``phase[0]`` set
``rs_write``                           AND4x1        write phase (``phase[2:1]`` = 0), HREADYOUT, write data bit 4
``rs_clear``                           AND2x2        clear: a STATUS write of bit 4 completes
``rs_live``                            NOR2x1        neither reset in effect on the fabric side
``rs_next``                            OAI21x1       next state: set while a reset is in effect, else hold or clear
``rs_seen_sel``                        NOR2x1        ``read_sel[1]`` and the bit
``rs_rdata4``                          AO31x2        read data bit 4 or reset seen under ``read_sel`` = 2
``rs_id_sel``                          NOR3x1        ``read_sel`` = 7
``rs_rdata1``                          OR2x2         read data bit 1 or the ID's new 1
``rs_rdata0``                          OA31x2        read data bit 0 without the ID's old 1
=====================================  ============  ==============================================================

Each of the three read-data gates is placed after the root of its bit's read multiplexer and takes over that
root's loads, so the buffering towards the port is kept. The register joins the fabric scan chain
(``scan_in[103]``) just ahead of the chain flop nearest to it, ``u_fabric.read_sel[2]``, on that flop's clock
leaf and scan enable, and the chain grows from 302 to 303 flops. ``patch.rpt`` names the flop, and
``scan_chains.rpt`` of the ECO gives the new length, which the scan shift simulation of the changed netlist
uses.

3 Placement and routing
=======================

Every new cell takes the run of abutting fill cells in one row that holds it nearest to the mean of its
drivers and loads. The run is removed, the cell placed at its start, and the rest of the run filled again.
The new cells are then legalised with every other cell locked, and ``patch.rpt`` lists any that the legaliser
moved. The nets whose pins changed lose their wires and are routed again by incremental global and detailed
routing, the design is extracted, and the timing through the new cells is reported at every corner. No
timing repair runs unless these paths miss, so that no cell of release 1.1 changes.

4 Estimate
==========

The figures below were stated before the sign-off run and stand as goals in ``signoff/tfm_top_eco.toml``.

===================  ========  ============================================================================
Figure               Bound     From
===================  ========  ============================================================================
``cells_moved``      0         every start cell is locked
``cells_removed``    0         no logic cell is replaced; removed fill is not counted
``cells_added``      16        one register and 15 gates, fill not counted
``nets_rerouted``    70        49 nets whose pins change, and the neighbours that the router moves
===================  ========  ============================================================================
