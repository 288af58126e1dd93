Power grid: M7 straps between M6 and M8
=======================================

The plan's grid has M1 and M2 rails, M5 and M6 stripes, and M8 and M9
straps with the supply pins on M9. We built it as written on the tapped
floorplan of the full design (2_3_floorplan_tapcell.odb, core 147.10 by
104.76 um), with M6 joined straight to M8. pdngen stopped:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (1.0800, 1.0710) - (148.1760, 105.8490) on M6 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

Cause
-----

M6 and M8 both run east to west on this kit, so their stripes never cross,
and a via stack between them can only land where a stripe of one lies on
top of a stripe of the other. No M6 stripe reaches the M8 straps, and
pdngen reports the whole core as an unconnected channel on M6.

Fix
---

We added vertical M7 straps (0.544 um wide, 10.8 um pitch, as the kit's
notes give for a grid that passed the rule deck) and connect M6 to M7, M7
to M8 and M8 to M9. The M6 to M7 and M8 to M9 cut arrays take the widened
cut pitches (0.078 and 0.114 um) that the rule deck needs. M7 straps take
about 10% of the M7 tracks, and signals still stop at M7.

=================  ==============================  ==============================
                   M6 to M8 (plan)                 M7 straps (flow/pdn.tcl)
=================  ==============================  ==============================
pdngen             PDN-0179, no grid               grid built, four macro grids
supply pins        none                            VDD and VSS on M9
floorplan check    not reached                     passes
=================  ==============================  ==============================

Not checked yet: the grid's vias against the kit's rule deck (that needs a
GDS, after routing) and the static drop, which sign-off measures on the
routed design. The plan's grid description should name the M7 straps.
