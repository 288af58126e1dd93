Global route: layer adjustments
===============================

The first global route (run 2 of the clock tree, stock adjustment of 0.25 on
every layer from the floorplan) had no overflow, but left the upper layers
nearly idle while M2 carried most of the short wires::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              245040        129576           52.88%             0 /  0 /  0
    M3              424339        170683           40.22%             0 /  0 /  0
    M4              396551        143302           36.14%             0 /  0 /  0
    M5              392495         81011           20.64%             0 /  0 /  0
    M6              293013         31406           10.72%             0 /  0 /  0
    M7              297895          5699            1.91%             0 /  0 /  0

Crowded M2 and M3 slow the detailed router, which has to work every pin
access around them, so capacity was taken off the two lowest layers and
given back above (flow/backend/pre_grt.tcl): 0.65 on M2, 0.45 on M3 and 0.15
on M4 to M7. The clock stays on M4 to M7, as its wires were estimated on M5.

Results
-------

Both runs are global routes of the tree's database, with the stage's own
repair. Demand is in routing-grid edges.

============================  ==============  ==============
Figure                        stock 0.25      0.65/0.45/0.15
============================  ==============  ==============
M2 demand                     129,576         93,736
M3 demand                     170,683         154,465
M4 / M5 demand                143,302 / 81,011  168,420 / 98,403
M6 / M7 demand                31,406 / 5,699  40,373 / 8,455
overflow                      0               0
wire length                   421,621 um      423,790 um
setup WNS after repair (SS)   met             +0.5 ps
hold buffers added            119             52
============================  ==============  ==============

The second column is on run 2's tree, the third on run 4's, so the
timing rows compare trees as much as layers. Wire length rose by 0.5% for
a quarter less demand on M2. Setup at global route was -6.4 ps before repair
on the completion FIFO (cpl_ready through the pop to next_word and
cpl_data), and one Vt swap closed it. Detailed routing started from
this database.
