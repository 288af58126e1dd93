Timing of the first freeze's final layout
=========================================

The record of release 1.0 is in runs/release_1_0.rst.

``make timing-record`` read the final database (leakage variant, 57,772
placed cells) with its SPEF, one corner a session, with the mode SDCs and
their 5% OCV derates, during the ``make signoff`` run of
runs/make_signoff_final.rst. Its worst slacks equal the sign-off command's
to 0.1 ps: setup +11.7 ps at SS and hold +7.2 ps at FF in ``func``, shift
setup +900.0 ps at SS and +1,047.9 ps at FF. Slack in ps, by group.

Setup at SS and hold at FF, ``func``
------------------------------------

===============================  =========  ========
Group                            setup, SS  hold, FF
===============================  =========  ========
issue input to register          421.1      34.7
load-data input to register      352.3      18.0
completion ready to register     15.1       42.2
register to issue ready          526.2      74.6
register to completion output    292.2      61.4
register to load-data output     387.3      72.4
register to RAS output           253.9      72.0
register to register             11.7       7.2
through the checker              205.4      15.7
copy results into the checker    144.7      13.5
into the macros                  201.5      8.6
out of the macros                145.1      169.9
===============================  =========  ========

The worst setup path is inside copy A's multiplier::

    Startpoint: u_dp_a/u_mul.multiplier_q[6]$_DFF_P_
    Endpoint: u_dp_a/u_mul.high_sum[1]$_SDFF_PP1_
                         1417.0   data arrival time
                   -35.0 1433.4   clock uncertainty
                    13.9 1447.3   clock reconvergence pessimism
                   -18.6 1428.7   library setup time
                           11.7   slack (MET)

The worst hold endpoints are scan inputs of FPR checkpoint registers
(register to register, 7.2 ps) and a macro write-data pin (8.6 ps).
``cpl_ready`` to the completion registers is the thinnest port path, at
15.1 ps of setup.

``shift``
---------

=========================  ========  ========  ========  ========
Group                      setup SS  setup FF  hold SS   hold FF
=========================  ========  ========  ========  ========
scan input to register     5,651.3   5,815.3   62.3      16.4
register to scan output    5,723.4   5,841.5   103.3     49.2
register to register       8,761.7   9,290.8   28.3      7.2
into the macros            8,951.5   9,434.3   58.9      8.6
out of the macros          8,895.1   9,288.3   161.7     169.9
reset input                900.0     1,047.9   none      none
=========================  ========  ========  ========  ========

Port registers
--------------

Clock arrival at the port registers against the mean of 247.6 ps at SS::

    interface          side     registers    min ps   mean ps    max ps
    issue input        capture        113     +24.6     +33.0     +34.1
    completion ready   capture        268     +24.3     +32.5     +35.1
    completion output  launch          89     +24.5     +31.3     +33.7
    RAS output         launch           3     +24.0     +25.0     +26.6
    load-data input    capture        289      -3.3     +18.1     +25.1

At FF the spread is -2.4 to +17.5 ps. The port paths' slacks above include
these offsets.

Not recorded
------------

The typical corner. The record holds the ICG test enables at 0 in ``shift``,
so that OpenSTA passes the clock through the gates; this also times the gate
enables at the shift period, which silicon with ``scan_en`` high does not
have.
