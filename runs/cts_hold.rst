Clock tree: hold repair ran out of buffers
==========================================

The first clock tree on the placed database (3_place, 51,420 cells, 6,186
flops, commit a5ffdd7) used the stock settings: BUFx24 throughout, the
platform's clock wire of 51 ohm/um, the macros' clock pins on the tree and
the HB delay cells barred. Hold repair in the tree stage stopped with::

    [INFO RSZ-0046] Found 6163 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -68.496 | -44584.992 | u_dp_a/p1_packet[27]$_DFF_P_/SI
        final |       0 |   10924 |            0 |    +9.4% | -15.886 | -108.432 | u_dp_a/p1_packet[27]$_DFF_P_/SI
    [ERROR RSZ-0060] Max buffer count reached.

Cause
-----

The builder feeds the 80 clock gates and the four macros as macro sinks,
in clusters of four up to 67 um across, and balances the free registers
against them with a chain of delay buffers. The tree was timed before repair
at the fast corner, endpoint by endpoint, with the port delays counted from
the mean arrival:

==================  ======  ==========  ===========  ==================
Endpoints           pins    worst (ps)  median (ps)  under the 15 ps margin
==================  ======  ==========  ===========  ==================
scan SI             6,131   -48.8       +9.9         4,117
load-data stage D   289     -59.6       -41.9        289
issue input D       342     -50.7       +22.8        134
macro inputs        564     -26.0       -0.7         432
other D             5,837   -12.5       +38.9        471
==================  ======  ==========  ===========  ==================

- Every chain link is a QN to SI wire with no logic. Its slack is the
  flop's 29 ps clock-to-output less the SI hold time, the 10 ps
  uncertainty and the clock offset between the two flops, so most links sit
  below the 15 ps repair margin even on one branch, and a link that crosses
  from an early branch to a late one goes negative. That alone asks for a
  delay on most of the 6,131 links.
- Behind slice 8's gate the input slew from a 67 um cluster wire gave the
  gate 53 ps of delay, and the load-data registers were clocked up to
  53 ps after the mean. Their inputs come from the port with no logic, so
  hold failed on all 289 by about that offset.
- With the HB cells barred, each fix was a chain of BUFx2, and the
  buffer budget (20% of the instances) ran out.

Fix
---

- Clock wires estimated on M5 (19 ohm/um) and a BUFx12f tree. Insertion at
  the registers fell to 194 ps at the fast corner and 297 ps at the slow.
- Gate clusters at most 20 um across (``-macro_clustering_max_diameter``).
  The worst gate input slew fell from 190 to under 100 ps.
- The macros' clock pins are taken off the net before the tree and hung
  after it on the nearest net that drives gates or free registers, each
  macro through its own BUFx12f beside its pins.
- The HB delay cells are freed for hold repair (``unset_dont_use`` in the
  tree stage, and a barred list without them for the later stages).

Results
-------

Repair after the tree, both corners in one session, 15 ps hold margin.
Skew is at the register clock pins, placement parasitics.

==============================  ==========  ==========  ==========  ==========
Figure                          trial       run 2       run 3       run 4
==============================  ==========  ==========  ==========  ==========
hold endpoints before repair    6,163       5,050       5,219       5,110
hold buffers inserted           10,924      3,445       1,211       1,477
repair result                   RSZ-0060    met         met         met
setup violations after repair   5           0           0           0
skew fast / slow (ps)           not read    70 / 107    60 / 101    57 / 89
insertion mean, slow (ps)       not read    298         297         295
worst tree slew, slow (ps)      not read    208         186         99
macros from the mean, slow      not read    -154..+25   -30..+25    -41..+1
==============================  ==========  ==========  ==========  ==========

Run 2 hung the macros on nets chosen by their cell origin, so one macro sat
62 um from its driver with 208 ps of slew and 154 ps ahead of the mean.
Run 3 clustered the gates within 20 um and chose nets by pin position; its
worst slew, 186 ps at the result macro's clock pin, led to the buffer beside
each macro in run 4, which was kept. Run 4 timed at +15.8 ps of setup at the
slow corner and +13.1 ps of hold at the fast one after repair, with 57,660
cells (7,586 um2). At the typical corner its worst register clock-pin slew
was 52.6 ps. The tree builder moves each clock gate to the
root of its own branch, so a move of the gates before the tree changed
nothing and was dropped.

Not checked here: slew at the typical corner, which sign-off limits at the
register clock pins, and skew with extracted parasitics.
