Bank 08: power vias inside the memories' supply bars
====================================================

The routed bank of bank-07-pin-margin, finished again on the flow of commit
cee8408. Nothing before the finish stage changed, so the bank's abstract and
timing views came out byte for byte equal and the top keeps its layout.

Cause
-----

The top's sign-off run of top-be-12-rebuild found 1,093 markers of the deck's
rule M4.W.3 in the windows that it drew. The rule flags an M4 shape under
0.481 um wide whose height is an even multiple of the 0.024 um minimum
width. Every marker was the M4 pad of an M4-to-M5 power via over an SRAM.
The memories' supply pins are M4 bars 0.096 um tall, their GDS cells are
empty, and pdngen sizes the via's M4 enclosure to the bar, so each via leaves
a lone 0.216 x 0.096 um M4 shape in the layout. With the 0.216 um straps of
bank-06-straps the via comes from the technology's wide power rule
``M5_M4widePWR0p864`` (two cut rows); three other via shapes of the bank
(``VIA45_1_3_58_58`` and ``VIA45_1_2_58_58`` where a strap half covers a bar)
have the same 0.096 um pad. The database read:

==========================  =================  ====
via                         M4 pad (um)        uses
==========================  =================  ====
via4_5_216_96_2_1_250_58    0.216 x 0.096      1,847
VIA45_1_3_58_58             0.204 x 0.096      109
VIA45_1_2_58_58             0.128 x 0.096      28
==========================  =================  ====

The bank's own sign-off run of bank-07-pin-margin drew 36 of its 99 windows
and passed. Run as a diagnosis over the whole bank GDS, the deck's M4.W.3
rule alone gave 3,968 marker edges, two for each of the 1,984 vias.

Fix
---

The finish stages of both levels (``flow/lib/power_vias.tcl``) cut every
M4-to-M5 via whose M4 pad is an even multiple of 0.024 um tall, and under
0.481 um wide, down by 0.024 um about its centre, so the pad stays inside
the supply bar. Only one row of cuts still fits with the rule's 0.011 um
enclosure, so each such via has half its former cut area. The finish log
reads::

    narrowed via4_5_216_96_2_1_250_58: M4 0.216 x 0.072 um, 1 cut rows
    narrowed VIA45_1_3_58_58: M4 0.204 x 0.072 um, 1 cut rows
    narrowed VIA45_1_2_58_58: M4 0.128 x 0.072 um, 1 cut rows

The via keeps its name, which still gives the old height. The same diagnosis
over the new GDS gave no M4.W.3 edge. The grid stage itself is unchanged, so
that the routed layouts of both levels stay valid. A rebuild from the grid
on gets the same vias and the same fix at its finish.

The bank's views are now written to a scratch folder and replace the old
ones only when their content differs. ``make bank_views`` after the new
finish stage printed ``unchanged`` for the abstract and the three timing
views, so the top's stages did not rerun.

Sign-off
--------

``signoff run signoff/icache_bank.toml --record`` (from main at cee8408, 27
minutes at four cores beside the top's ECO route)::

    SIGNOFF PASS icache_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every figure equals that of bank-07-pin-margin (setup +18.7 ps, hold
+6.1 ps, IR drop 0.41% and 0.40%, power 43.8 mW), so runs/signoff.csv did
not change. The static IR drop reads the same to two decimals with half
the V4 cut area on the memories' bars; why it does not move was not
analysed.

The deck ran on 36 of the 99 windows as before. Two more draws of the DRC
check alone (``signoff run signoff/icache_bank.toml --only drc --seed 2``
and ``--seed 3``, each 36 windows) passed as well, so 108 window draws of
the fixed layout show no judged marker; how many of the 99 windows the
three draws share was not counted.
