.. ============================================================================
.. floorplan.rst
.. Device map, unit sizes and placement regions
.. ============================================================================

=====================
floe-esc Floorplan
=====================

1 Design
========

floe-esc is placed by nextpnr-ecp5 with the static placer and no region
constraints. The pins fix where the interfaces sit, and the placer arranges
the units between them. The frame path runs from the MII ports on the left
and right sides through the port ring, the processing unit, the
SyncManagers, the process memory and the registers, so it spans the width
of the die. The encoder channels sit below their pins on the top side. The
CPU, with no pins of its own beyond the EEPROM and MDIO lines, and the
distributed clock unit, which connects to every port, take the space that
remains.

1.1 Device
----------

The LFE5U-85F has logic tiles from x = 2 to 124 and y = 2 to 93, with y = 0
at the top edge, each with eight LUTs and eight flip-flops. Rows of block
RAM and multipliers interrupt the logic as the following table gives.

=====================  =====================  =========================
Resource               Rows (y)               Sites per row
=====================  =====================  =========================
DP16KD block RAM       22, 46, 70, 82         52
MULT18X18D             10, 34, 58             52
DCCA global buffers    0, 46, 95              56 in four positions
=====================  =====================  =========================

The global buffers sit at x = 67 on the top and bottom edges and at x = 3
and 123 in row 46. Each of the 16 global networks
reaches every tile. Eleven carry clocks and five carry core reset copies
(doc/clocks.rst 1.2).

1.2 Pins
--------

The pin groups lie on the device edges as the following table gives, from
constraints/floe_esc.lpf and the package data.

=======================  ======  ==============
Group                    Side    Tile rows (y)
=======================  ======  ==============
MII port 0               left    47 to 56
MII port 1               left    35 to 44
MII port 2               right   35 to 44
MII port 3               right   47 to 56
Encoder channels         top     0 to 14
SYNC0, SYNC1, LATCH0/1   right   83
EEPROM and MDIO          left    14
LEDs                     both    83 to 86
clk25 and reset_n        left    11
=======================  ======  ==============

2 Units
=======

The synthesized size of each unit on commit 389c7b9 is given in the
following table. LUT cells count a CCU2C as two.

===================  =========  ==========  ======  ====
Unit (instance)      LUT cells  Flip-flops  DP16KD  MULT
===================  =========  ==========  ======  ====
processing           12,463     10,041      0       0
syncmanagers         11,338     3,787       0       0
registers            9,684      7,352       0       0
channels             5,548      4,463       32      0
cpu                  4,195      1,560       64      4
distributed_clocks   2,758      2,912       0       4
ports[0] to [3]      4,794      2,122       0       0
memory               715        1,540       32      0
port_b               512        333         0       0
ring, clocks, top    465        258         0       0
===================  =========  ==========  ======  ====

Cells are named after their output nets, so logic whose output net belongs
to another unit is counted there and the figures are approximate. ports[0]
carries 2,306 LUT cells, 1,646 of them named after a net of its TX
half-cycle detector, where the other ports carry 588 to 1,054. The frame
path (ports, ring, processing, SyncManagers, memory, registers, port B)
takes 39,720 LUT cells, 73% of the 54,120 sites between y = 23 and 81.

3 Regions
=========

flow/floorplan.py constrains cells to rectangles through nextpnr's region
calls when PNR_FLOORPLAN names a table (flow/settings.mk). A row of the
table gives the region, its corners in tiles and the cell-name prefixes it
takes. LUT, flip-flop and block RAM cells are constrained, while distributed
RAM and multipliers stay free because they need particular sites. The
script fails when a row does not parse, a prefix matches no cell or a
region has fewer sites than its cells need (85% for logic), and the flow
self-test shows each case on the crossing fixture.

The tables tried on the whole image are given in the following table,
with the placement figures recorded in runs/full runs I and L.

================================================  ========  ===========================
Table                                             Placer    Result
================================================  ========  ===========================
constraints/floorplan.tsv: frame path in          static    legaliser not finished
y = 23 to 81, channels above, CPU and DC below              after 15 minutes
channels, CPU and DC only (periphery)             static    legaliser not finished
                                                            after 15 minutes
channels, CPU and DC only (periphery)             HeAP      no legal site for a CCU2C
                                                            after 10,001 attempts
constraints/toggle_pairs.tsv: each toggle with    static    stopped in the legaliser
its two captures in two by two tiles                        after 31 minutes of placement
constraints/toggle_pairs.tsv                      HeAP      no legal site for a toggle
                                                            cell after 10,001 attempts
none                                              HeAP      53.50 MHz estimate
none                                              static    50.00 to 65.30 MHz
                                                            estimate (four seeds)
================================================  ========  ===========================

The flow therefore places without regions. A floorplan that keeps the
frame path compact remains open (README known issue 1), and so does a
placement that holds each toggle beside its two capture flip-flops, which
the skew rows of the crossing check ask for (README known issue 2).
