=====================================================================
Run 29: spreading the lane pins along the west edge (trials)
=====================================================================

1. Question
===========

The final drop of runs 26 and 27 kept about 60 router markers at the west
pins of lanes 2 and 3 (x 0 to 10.5 um, y 119 to 127 um), 25 of them shorts
in the sign-off's LVS, and the base routed clean with the same pins. The
committed pin file comes from the pin placer on the base, which keeps pins
two tracks apart and packs each lane's pins on every free M4 and M6 track
near their logic: up to 73 pins in 4 um of edge, with stretches of 20 um
nearly empty. Where lanes 2 and 3 meet, the append data of both lanes
(``lane_ap_data`` bits 256 to 511) stood on every track for 16 um. In run
27's routed final drop, 125 ``lane_ap_data`` nets and 99 ``lane_rsp_data``
nets crossed the box x 0 to 8 um, y 119 to 127 um, and the vertical layers
there were 85 to 90% filled (M3 1,600 um of wire against about 1,780 um of
tracks, M5 1,121 against 1,333, M7 871 against 1,000): the pin nets ran
along the edge to port buffers that found no room beside their pins. This
run tries pin files that spread the pins.

2. Method
=========

Each trial regenerates the pin file from the base's synthesized netlist of
run 27 (commit fee2d48) with the pin generator changed as named, and lays
out the final drop, and where named the base, from the floorplan with the
flow of commit fee2d48 otherwise unchanged: placement, clock tree, global
route and detailed route. Trials A to C ran at eight threads, trial D at
four threads a level beside the whole sign-off of run 28. The flow's stamp
did not hold the pin file, so a new pin file did not lay a level out again
from its floorplan; the make include now holds it (commit 7b4b002), and
every trial below was laid out from its floorplan.

===== ================================================================  ============================  ============================================
Trial Pin file                                                          Final drop                    Base
===== ================================================================  ============================  ============================================
A     pins at least four tracks apart, the placer's places otherwise     30 markers after detailed     not run
      (at most 37 pins in 4 um)                                          routing, same place
B     A, with each lane's append data in the middle 40% of its stretch   443 markers, 6 wiring faults  not run
C     A, then each lane's pins spread evenly over its 40.5 um stretch    0 markers after detailed      global route overflows: 13 gcell edges
      in the placer's order (30 or 31 pins in every 4 um)                routing                       short, up to 147% near (21.7, 164.2) um
D     A, then each pin moved halfway to its even share, on the nearest   22 markers after detailed     global route overflows: 17 gcell edges
      free place (33 or 34 pins in 4 um, with a gap or two a lane)       routing, same place           short, up to 143% near (21.7, 148.2) um
===== ================================================================  ============================  ============================================

In trial B the responses and controls of lanes 2 and 3 met at their common
end in place of the append data, and the markers grew at the same place
(250 in the 10 um square at x 0, y 120). In trial C the final drop's global
route had no overflow (at most 132% of what detailed routing fills with
ease, near (21.7, 158.5) um) and its detailed route ended with no marker
and no wiring fault (worst hold on the routed wires +10.1 ps); its
placement slack was +26.4 ps, against +26.1 ps in run 27. The base of trial C placed at +34.8 ps, but its global route after
the clock tree overflowed, and the flow stops there: the router reports
that 3,147 nets must cross the edge of the area x 0 to 22.2 um, y 123.7 to
208.1 um, where it counts 3,785 tracks. That is the first tail column's pin
edge, where the lane band's wires turn into the tail banks' pins, the same
place where the base overflowed at the 66% outline in run 17.

The router's probe on the placements (global route of the placement alone,
with its forecast of violations for detailed routing) counts 2,349 such
violations in the lane band for run 27's base and 3,732 for trial C's base,
and 2,574 for run 27's final drop against 2,719 for trial C's. The even
spread moves the base's port buffers and lane logic to every height of the
band, where the placer's clusters had left stretches free for the wires
into the tail banks' pins.

3. Trial D
==========

Trial D keeps the placer's order and moves each pin halfway to its even
share of the stretch; taking the nearest free place below that packs most
pins on the four-track places (33 or 34 in 4 um) and leaves a gap or two in
each lane where the placer had left long ones. Its final drop placed at
+26.4 ps and routed globally without overflow, and its detailed route left
22 markers, all at x 0.2 to 12.9 um, y 122.1 to 124.8 um, where lanes 2 and 3
meet; its base placed at +45.1 ps and overflowed in global routing after
the clock tree, at the first tail column's pin edge as in trial C. Trial D
ran at four threads a level, so its figures are not those that eight
threads would give.

4. Outcome
==========

No pin file of this run routes both levels, so the committed pin file is
unchanged and run 27's layouts stand. The pin generator keeps trial C's
spread as an option (``PIN_SPREAD=even make pin-placement``, commit listed
in the README); its default writes the placer's places as before. Trial C's
final drop shows that spreading the pins removes the markers; the base then
needs more room at the first tail column's pin edge. Not tried: an even
spread confined to lanes 2 and 3, a density bound for cells in front of
the tail banks' pins, and moving pins of lanes 3 and 4 to M2 or other
layers.
