===========================
Routing Congestion of d4
===========================

.. sectnum::

Layout and Method
=================

d4 is the last routed layout (RTL before the freeze, commit b268f6b). Its
global route with fill ended with an overflow of 224 at a layer adjustment
of 0.25 on M2 to M7, and six rounds of detailed routing left 4,778
markers. The figures below were read from the global-route and routed
databases of d4 and from the detailed router's marker report written with
them, by the scripts in scripts/congestion (congestion.sh runs them in
order). No stage was run again.

The hot window is x 100 to 160 um, y 40 to 100 um (3,600 um2). Nets are put
in groups by their connectivity. Register and macro pins are classed by
instance name, and combinational cells are walked up to eight levels, with
buffers and inverters counted as no level. The groups are defined in the
following table.

=========================  ===================================================
Group                      Nets
=========================  ===================================================
Crossbar input buses       driven by the flit_data and flit_vc registers,
                           through buffers only
Lane selects               driven by the flit_select registers, through
                           buffers only
AND-OR tree                fed by flit_data, and reaching an output-port or
                           egress register over one or more gates
Lane outputs               fed by flit_data, and driving output-port
                           registers through buffers only
Queue read data            register-file outputs that reach flit_data
Egress, allocator, ports   nearest register class in fan-in or fan-out
Clock, scan enable         clock nets, scan_en* nets
Scan chain links           nets whose only sinks are SI pins
=========================  ===================================================

Global Route
============

The router stores usage and capacity per gcell (0.57 um) in the database.
The stored capacity is the full track count, and the stored usage includes
the 25% adjustment and the blockages, so a ratio of 1.0 means that no track
is left (the macros and the keep-out read 1.0). The maps of M2 to M7 are
in runs/images/congestion_layers.png, with 2 x 2 gcells averaged.

.. image:: images/congestion_layers.png

The hot window stands out on every layer, as the following table shows.
Usage is the router's own final report. Overflow is summed from the stored
gcells and matches the reported 224.

=====  ==========  ===============  ===============  ===============  ===========
Layer  Die usage   Ratio die        Ratio window     Window gcells    Overflow
       (report)    (stored)         (stored)         at capacity      die / window
=====  ==========  ===============  ===============  ===============  ===========
M2     56.5%       0.79             0.93             44%              21 / 20
M3     56.9%       0.75             0.94             43%              19 / 18
M4     53.2%       0.71             0.92             41%              92 / 54
M5     42.1%       0.66             0.93             47%              8 / 7
M6     40.7%       0.68             0.91             44%              78 / 43
M7     16.8%       0.47             0.83             25%              6 / 5
All    46.2%       .                .                .                224 / 147
=====  ==========  ===============  ===============  ===============  ===========

Detailed Route Markers
======================

4,322 of the 4,778 markers lie in the window, and 79% of all lie in two
bands of it (x 115 to 130 um and 140 to 155 um), where most of the M4 and
M6 overflow of global route also sits. The map is in
runs/images/route_markers.png.

.. image:: images/route_markers.png

The most frequent kinds of marker are listed in the following table.

=======================  =====  =====
Kind                     Layer  Count
=======================  =====  =====
Lef58EolKeepOut          M2     918
Short                    M2     605
Lef58EolKeepOut          M3     536
Metal Spacing            M3     489
Lef58EolKeepOut          M4     479
Short                    M3     350
Lef58SpacingEndOfLine    M2     248
Short                    M4     176
Lef58CutSpacingTable     V3     162
=======================  =====  =====

Of the nets that a marker names, 40% of markers pair a crossbar input bus
with a lane select, 20% pair two input buses and 15% pair two selects. The
markers therefore sit at the AND-OR cells' input pins, whose 26,600 pins
in the window are driven by selects (11,100), input buses (9,100) and the
tree itself (5,500).

Demand by Net Group
===================

The routed length inside the window is given in mm in the following
table, by group and layer. Supply shapes are counted as the length of every
track that a wire could not use at minimum spacing to them.

=============================  =====  =====  =====  =====  =====  =====  ======  =====
Group                          M2     M3     M4     M5     M6     M7     Total   Share
=============================  =====  =====  =====  =====  =====  =====  ======  =====
Crossbar input buses           14.2   30.1   38.4   35.3   25.6   23.9   167.3   61.1%
Lane selects                   17.5   14.8   12.3   2.3    1.6    0.7    49.2    18.0%
AND-OR tree                    3.8    9.9    3.7    5.5    2.8    2.9    28.6    10.4%
Lane outputs                   0.1    0.1    0.0    0.0    0.0    0.0    0.2     0.1%
Queue read data                0.1    0.5    0.3    1.1    0.3    2.0    4.2     1.5%
Egress path                    0.0    0.0    0.0    0.0    0.0    0.0    0.1     0.0%
Allocator logic                0.4    0.5    0.2    0.3    0.2    0.6    2.2     0.8%
Other input-port logic         1.9    2.3    0.8    0.8    0.4    0.6    6.8     2.5%
Other output-port logic        2.0    3.0    1.0    0.8    0.4    0.3    7.5     2.7%
Clock nets                     0.8    0.8    0.5    0.6    0.3    0.3    3.4     1.2%
Scan enable                    0.4    0.8    0.2    0.1    0.0    0.0    1.5     0.6%
Scan chain links, other        0.2    0.7    0.3    0.4    0.3    0.7    2.6     1.0%
All nets                       41.3   63.5   57.9   47.0   32.0   31.9   273.7   100%
Track length in window         93.4   100.0  75.0   75.0   56.3   56.2   456.1   .
Taken by supply shapes         13.3   1.5    1.5    10.1   10.8   1.7    39.0    .
Wire / track left, window      0.52   0.64   0.79   0.72   0.70   0.59   0.66    .
Wire / track, die              0.36   0.53   0.62   0.40   0.38   0.18   0.43    .
=============================  =====  =====  =====  =====  =====  =====  ======  =====

The die row counts the whole routed length over the 350 tiles of 10 um that
hold logic and no macro. M2 has seven tracks a row, one of them on the
rail, so the M2 followpins take 14% of it. The via stacks from the rails to
the M5 straps (3,108 in the window) cross 196 of the 1,667 M3 tracks every
0.54 um. Nets without a pin in the window carry 0.3% of its wire.

Cells and Pins
==============

The window holds no more cells than the rest of the die, as the following
table shows. Die figures are over the same 350 tiles. The tile maps are in
runs/images/tile_density.png.

.. image:: images/tile_density.png

==================================  ==========  =========
Figure                              Window      Die
==================================  ==========  =========
Cell density (no fill or taps)      48.8%       47.5%
Signal pins per um2                 14.4        12.8
Signal pins per um2, 90th pct tile  .           15.0
Routed wire per um2                 76.0 um     54.2 um
AND-OR cells (tree and lanes)       5,983       14,649
Their pins per um2 of cell area     40.1        26.9 (all)
==================================  ==========  =========

The AND-OR cells are 46% of the window's cell area and carry 63% of its
pins. OA222x2 (2,152) and OA22x2 (970) are the most common.

Cause and Fix
=============

The tracks in the hot area are taken by the crossbar's own nets. Input
buses, lane selects, the AND-OR tree and its outputs carry 91% of the
routed wire in the window, and 75% of the markers are between input-bus
and select nets at the AND-OR cells' pins on M2 to M4. Each flit_data bit
reaches 16 gates and each flit_select bit about 130, so the wire grows
with the span of the crossbar while its cells sit at the die's average
density. The
window holds 1.40 times the die's wire per um2 and fills 0.66 of the track
that the supply leaves, against 0.43 over the die, at only 1.13 times the
die's pin density.

Padding the crossbar's combinational cells would help most. The 19,721
cells of the input-bus, select, tree and lane groups have 2,313 um2 of the
die's 20,007 um2 of cell area. Padding each by one site on both sides adds
575 um2 (2.9% of the die's cell area) and makes the crossbar about 25%
larger. Two sites add 1,150 um2 (5.7%) and make it 50% larger, but lift the
die's average density from 47.5% to about 50%, close to the cap. Because the
crossbar's nets span it, their wire per um2 falls roughly with the square
root of its area, which puts M4 at about 0.71 and 0.65 of its free tracks.
These are estimates from the measured figures, not runs. The padding must
name the crossbar's instances (set_placement_padding -instances), since the
same masters are used in the rest of the design. A lower place_density
does little by itself, because the window is already below the 0.52 cap at
the die's average density.

A lighter grid helps less. Halving the M5 and M6 straps over the crossbar
frees about 12 mm of the 417 mm of track left in the window and lowers its
ratio from 0.66 to about 0.64, although it would remove half of the via
stacks on M3 and ease the M6 overflow. The M2 rails, which take 14% of M2,
stay. Moving other logic out gains at most the 9% of the window's wire that
is not the crossbar's, since almost no net passes through.

Not Measured
============

The following were not measured.

- The estimates for padding and a lighter grid were not placed or routed,
  and the drop and timing cost of a lighter grid were not checked.
- Why the markers gather in the two bands at x 115 to 130 and 140 to
  155 um. Pins and cells are even along x there. Horizontal input-bus
  wires across the window peak at x 125 um (1,781 against about 1,000 at
  its edges).
- A bit-sliced placement of the crossbar, which would shorten the
  1,024 input buses and lengthen the 128 selects.
- Via counts outside the window, and global-route guides beyond the
  comparison by group kept in the scripts' output.
