brc_long-channels-1: horizontal channels and outline of the long-delay top
==========================================================================

The long-delay top keeps the base top's columns, pin sides and pin order.
Its width of 270 um is fixed by the two released slices and the 12 um
vertical channel, so its height is set by the middle row and the two
horizontal channels::

    die height = 2 x 39.15 + front end height + 2 x channel + 2.16 um

The plan took the front end at 41.04 um and narrowed the channels toward
7.4 um to reach about 2:1. The front end was then frozen lower, at
115.824 x 36.180 um (brc_fe_long-floorplan-1), so the base's 10 um channels
already give 136.62 um (1.98:1), and 7.29 um gives 131.22 um (2.06:1).

We synthesized brc_long (6,663 cells, 1,533 registers) and placed it at six
channel heights with the frozen front end's placed views and the release
1.3 slice views, each in a work folder of its own (``make channels-brc_long
window-budget-brc_long report-brc_long picture-brc_long PARTITION_STAGE=place
LONG_WORK=... BRC_CHANNEL_Y=...``). Each placed top was then globally routed
with the flow's layer settings, 25% of every layer held back, and
``flow/brc_long/channel_use.py`` counted the nets that run along each channel
in the guides. The channel is rounded down to whole rows of 0.27 um, and the
front end sits midway, so north and south differ by up to 0.09 um. The
7.56 um trial was asked for as 7.6 um, since 7.56 rounds down to 27 rows.

.. list-table::
   :header-rows: 1

   * - Channel (um)
     - Die (um)
     - Aspect
     - Overflow
     - Fullest cut along the channel, south / north
     - Setup at placement (ps)
     - Top delay on the window to slice 1 / 3 (ps)
   * - 9.99
     - 270.000 x 136.620
     - 1.98:1
     - 0
     - 49.5% / 38.1%
     - +90.2
     - 183.9 / 233.1
   * - 8.64
     - 270.000 x 133.920
     - 2.02:1
     - 0
     - 56.2% / 43.4%
     - +66.7
     - 225.4 / 235.9
   * - 7.56
     - 270.000 x 131.760
     - 2.05:1
     - 0
     - 64.9% / 48.6%
     - +83.3
     - 184.8 / 194.7
   * - 7.29 (frozen)
     - 270.000 x 131.220
     - 2.06:1
     - 0
     - 70.1% / 51.6%
     - +92.0
     - 186.4 / 196.1
   * - 6.48
     - 270.000 x 129.600
     - 2.08:1
     - 0
     - 77.8% / 59.4%
     - +100.6
     - 167.6 / 177.3
   * - 5.40
     - 270.000 x 127.440
     - 2.12:1
     - 41
     - 89.4% / 69.6%
     - +100.5
     - 188.7 / 197.2

The cut is the share of the horizontal tracks (M2, M4 and M6 together)
across the channel's height that nets use, at the worst place along it. That
place is always at x 117 to 121 um, just east of the front end's east edge
(120.1 um), where the windows of slices 1 and 3 leave it. The south channel
is the fuller one. At 7.29 um the router's last report reads::

    M2              298041         29590            9.93%             0 /  0 /  0
    M4              282234         53928           19.11%             0 /  0 /  0
    M6              173616         25475           14.67%             0 /  0 /  0
    Total          1886820        176671            9.36%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (60.4, 49.0) (62.7, 51.3) um: 94% of what
    detailed routing can fill; 0.0% of the die is above 100%.

At 5.40 um the overflow lies on the horizontal layers only (17 edges on M2,
18 on M4, 6 on M6), all in the south channel at that place::

    comment: capacity:19 usage:21 congestion:2
    bbox = (116.8500, 41.6100) - (117.4200, 42.1800) on Layer -

The window bus meets the top's wire budget, half the period (444.5 ps), at
every height. The longest top delay from a front end window pin to a slice
pin is always on ``win_valid``, which drives all four slices, and stays at
or below 53% of that budget, about 26% of the period.

We took the narrowest channel toward the plan's 7.4 um that routed, 27 rows
(7.29 um), and froze the outline there: die 270.000 x 131.220 um
(35,429.4 um2, 2.06:1), 4% less area than with 10 um channels. The lower
front end moves the aspect past 2:1 rather than up to it, so 8.64 um (2.02:1)
and 10 um (1.98:1) are the choices if the aspect must come closer, at 729
and 1,458 um2 more. Both route, and the channel is one setting
(``BRC_CHANNEL_Y`` in ``flow/brc_long/config.mk``).

Before freezing, the whole top flow ran at 7.29 um and at 10 um on the front
end's final views. Both ended with no router violation, setup +57.8 ps and
+78.8 ps and hold +9.4 ps and +7.6 ps in the flow's final report, and 75 and
82 hold buffers at global routing.

An earlier round on two of the front end's trial outlines (101.6 x 41.0 um,
the plan's, and 112.4 x 37.3 um) gave the same picture: no overflow down to
6.48 um and 40 to 61 edges of overflow at 5.40 um. Detailed routing was run
at 7.29 um and 10 um only, and the trials used the front end's placed views,
not its tree views.
