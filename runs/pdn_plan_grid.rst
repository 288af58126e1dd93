Power grid: M7 straps and their vias
====================================

The plan's grid has M1 and M2 rails, M5 and M6 stripes, and M8 and M9
straps with the supply pins on M9. It was built on the tapped floorplan of
the full design (2_3_floorplan_tapcell.odb, core 147.10 by 104.76 um) and the
grid was streamed with the macros and taps alone to GDS, to run the upper
layers' rules of the kit's deck (M4 to M9, V4 to V8) on it. The full deck
on the whole die had not finished after ten minutes, so it was cut to those
sections.

Plan's grid: no connection from M6 to M8
-----------------------------------------

With M6 joined straight to M8, pdngen stopped:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (1.0800, 1.0710) - (148.1760, 105.8490) on M6 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

M6 and M8 both run east to west on this kit, so their stripes never cross
and no via stack can join them. Vertical M7 straps were added at a 10.8 um
pitch, and connect M6 to M7, M7 to M8 and M8 to M9.

M7 straps of 0.544 um with square cuts
--------------------------------------

Straps of 0.544 um with square V6 cuts at a 0.078 um pitch built, but
all 28 cuts of the M6 to M7 via failed the deck's rule V6.M7.AUX.2 ("V6
must exactly be the same width as M7 along the direction perpendicular to
the M7 length"), and all 147 cuts of the M7 to M8 via failed V7.M8.AUX.2.
On small test shapes a square array under a 0.544 um strap failed, and a
V6 bar spanning the strap passed at either width. The kit's LEF has a generate rule for such a via,
M7_M6widePWR1p152, which needs an M7 strap of exactly 0.288 um and puts
0.288 um bars across it. With 0.288 um straps pdngen took that rule, but
packed four bars 34 nm apart (V6.S.1-2-3, three markers). A cut pitch of
0.532 by 0.096 um leaves three bars 64 nm apart, and V6 is then clean.

V7 on the M8 straps
-------------------

Every V7 cut under an M8 strap fails V7.M8.AUX.2, whatever its shape:
square arrays, bars across the M7 strap, bars across the M8 strap and a
single column on a 32 nm M7 line all failed on test shapes. The rule wants
a V7 flush with a vertical edge of its M8, which an east to west strap has
only at its ends. The locked limits put the supply on M8 and M9, so the
class stays, and sign-off's DRC will show it on every M7 to M8 crossing.
The stock platform grid (M1, M2, M5, M6) shows V4.M5.AUX.2 and
V5.M6.AUX.2 on its own vias, two markers each per via master, as ours does.

==================  ==================  ====================  ====================
                    M6 to M8 (plan)     M7 0.544 um, squares  M7 0.288 um, bars
==================  ==================  ====================  ====================
pdngen              PDN-0179, no grid   grid built            grid built
V6 classes          not built           V6.M7.AUX.2           none
V7 classes          not built           V7.M8.AUX.2           V7.M8.AUX.2
V8, M7 to M9        not built           clean                 clean
==================  ==================  ====================  ====================

flow/pdn.tcl now has the 0.288 um M7 straps with the wide via's bars. They
take about 5% of the M7 tracks. The pins moved with the straps, and the
placement that followed (``place_grid`` in the table of runs) gave +134.8 ps
of setup slack at SS against +118.5 ps, 51,408 cells and 140 overflowed
tiles (0.29%) in global placement. The worst path is still cpl_ready into
the completion FIFO, now to cpl_data[87]. ``make ci-flow`` and
``make check-floorplan`` pass on it. Not checked: the lower layers and cells,
which the routed GDS will show, and the static drop, which sign-off
measures on the routed design. The plan's grid description should name
the M7 straps, and the V7.M8.AUX.2 class needs a decision before sign-off.
