metal-only-2: stepping C against stepping B
===========================================

``make check-metal-only`` compares stepping C's final DEF and GDS with
stepping B's, on the accepted base of run spares-1 (the check and its
self-test, seen failing on a moved cell and on a changed M5 shape, are in run
metal-only-1)::

    instances: 51238 old, 51238 new, 0 differ
    masks changed: 7
      mask           layers                     added   removed  allowed
      M1             19/0                          15         9  yes
      M2             20/0                          62        25  yes
      M3             30/0                          93        15  yes
      M4             40/0                          50         0  yes
      V1             21/0                          15         9  yes
      V2             25/0                          36        12  yes
      V3             35/0                          42         0  yes
    cell differences: 4
      brc M2 20/0: +11 -4 shapes
      brc M3 30/0: +15 -3 shapes
      brc M4 40/0: +8 -0 shapes
      brc instances: +31 -7
    metal_only PASS: same 51238 instances, masks changed: M1 M2 M3 M4 V1 V2 V3 (18 s)

Every layer below M1 (V0 included) and every layer from V4 up, fill and the
partitions' GDS included, is stepping B's. The changed masks are M1 to M4 and
V1 to V3. In the top cell's own shapes the change added 34 shapes on M2 to
M4 and removed 7 (the cut wire of the tie net and of ``wrap_boundary``'s
old net); the rest of the counts are the via cells that the top places (each
via of the routing is a placed cell in the GDS), 31 placed and 7 taken away.
M1 changes only by those vias' bottom shapes, at the pins that moved.

On the first candidate base the same comparison also passed, with 50,985
instances and the same seven masks (M2 +80/-15, M3 +135/-1 shapes, counted
the same way).

Sign-off's own ``frozen`` check of ``brc_c`` compares the layout with
stepping B's final DEF for the cells' places, the clock tree, the pins and
outline, the base layers and the wires of V0 and of V4 to M9; its result is
in run signoff-2.
