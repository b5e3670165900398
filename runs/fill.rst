Metal density fill
==================

The top's GDS gets the kit's seal ring and the density fill from
``scripts/gds_fill.py`` (``make top-fill``), which fills 420 um tiles in
parallel, and the kit's density rules then run on the result (``make
top-density``). Rule MFil.h asks for at least 25% of Metal(n) drawn and
fill in every 800 x 800 um window, and MFil.k for at most 75%. The kit
places the windows at a 400 um step from the die's lower left corner and
adds a row and a column that end on the top and right edges, 64 windows on
the 3,360 um die. Mn.j and Mn.k hold each metal between 35% and 60% of the
whole die.

On each metal the fill starts with 4 um squares at a 5.4 um pitch, which
give open areas about 55% of metal. What the squares leave is filled as
described below.

Cause
-----

In the trial layout with the core ring 5.5 um outside the core
(top-route-6), the kit's density rules failed one Metal2 window, over the
spine and the channel between the two northern partitions:

::

    M2Fil.h  window_bbox_um : (1200.000,1600.000) - (2000.000,2400.000)
             ratio_percent  : 24.995
             limit_percent  : 25.000 (min)

The spine's standard cells leave Metal2 tracks free in short runs. In a
200 um square of the spine (1500 to 1700 um by 1700 to 1900 um) drawn
Metal2 covered 9.7% and fill 14.0%, while 43% of the square lay at least
0.42 um from any Metal2 in gaps 1 um wide or wider. The fill took such gaps
with 1 um strips on three grids shifted by 0.5 um and kept 0.5 um from
metal, so a strip fitted a 2.2 um gap between routes only where one of the
grids fell into its 0.2 um of slack. Metal3 in the same window had 26.8%,
also without margin.

Change
------

- Fill keeps the kit's spacings exactly: 0.42 um from metal (MFil.c) and
  0.42 um between fill shapes (MFil.b), where it kept 0.5 um before.
- On Metal2 and Metal3, what the squares leave is filled as it lies. The
  free area is opened by the minimum fill width of 1 um (MFil.a1), cut on a
  fixed 5.42 um grid into pieces of at most 5 um (MFil.a2), and any piece in
  a width or space error is dropped. A piece belongs to the tile that holds
  its grid cell, so tiles never place the same piece twice.
- Metal1, Metal4 and Metal5 keep the shifted strips. With the gap fill on
  all five metals, Metal4 reached 60.56% of the die (over Mn.k) and Metal5
  59.1%, while their lowest windows already had more than 4 points of
  margin.
- The strips' grids are shifted by a third of a 1.42 um pitch, which is off
  the 5 nm manufacturing grid, so their origins are rounded to it. A
  run without the rounding left 12, 2,726 and 1,116 off-grid fill markers
  on Metal1, Metal4 and Metal5 in the DRC clip below.

``gds_fill.py windows`` reports each windowed layer's coverage on the
kit's window grid, as the density rules count it (drawn and fill, less
slits). It fails when a window leaves the rule's bounds less a margin, or
when its input cannot be read. ``make top-windows`` runs it on the filled
top with our own margin of 2 points and writes ``build/fill/windows.json``. On
the trial layout before the change it gave the same 24.995% for the same
window as the kit's rules.

Results
-------

Lowest and highest window per layer on the trial layout, before and after
the change. Activ fill was not changed.

.. list-table::
   :header-rows: 1

   * - layer
     - lowest before (%)
     - lowest after (%)
     - window of the lowest after (um)
     - highest before (%)
     - highest after (%)
   * - Activ
     - 27.67
     - 27.67
     - (2560, 1200; 3360, 2000)
     - 46.97
     - 46.97
   * - Metal1
     - 36.83
     - 37.81
     - (1200, 2000; 2000, 2800)
     - 54.10
     - 54.14
   * - Metal2
     - 25.00 (24.995)
     - 40.49
     - (1200, 800; 2000, 1600)
     - 49.21
     - 56.03
   * - Metal3
     - 26.80
     - 37.95
     - (1200, 1200; 2000, 2000)
     - 58.01
     - 64.49
   * - Metal4
     - 29.30
     - 30.68
     - (1200, 1600; 2000, 2400)
     - 59.53
     - 59.76
   * - Metal5
     - 31.81
     - 32.49
     - (400, 1600; 1200, 2400)
     - 62.35
     - 62.38

The failing window now holds 41.6% Metal2 and 39.4% Metal3. Over the whole
die Metal2 rose from 39.4% to 49.8% and Metal3 from 46.7% to 55.0%; Metal1,
Metal4 and Metal5 rose by half a point (43.6%, 50.8% and 50.8%). The fill
run took 342 s on 4 threads, against 534 s before.

Checks
------

The kit's density rules (``make density-check`` on the filled trial GDS)
pass:

::

    Metal2      49.79 %  [Min = 35.00%,  Max = 60.00%]
    Metal3      55.01 %  [Min = 35.00%,  Max = 60.00%]
    Metal4      50.80 %  [Min = 35.00%,  Max = 60.00%]
    gds_fill: 0 density markers

The kit's main and extra rules (``run_drc.py --mp=4 --no_density``) ran on
a 400 x 400 um clip of the spine, 1500 to 1900 um in x and y, cut from the
trial GDS filled before and after the change. The clip cuts cells and fill
at its edges, so both runs have markers there (1,633 before, 1,860 after).
The counts differ only in the fill width rule MFil.a1, where the edge cuts
more of the new, smaller pieces:

.. list-table::
   :header-rows: 1

   * - rule
     - before
     - after
   * - M1Fil.a1
     - 1
     - 18
   * - M2Fil.a1
     - 17
     - 135
   * - M3Fil.a1
     - 1
     - 45
   * - M4Fil.a1
     - 6
     - 51
   * - M5Fil.a1
     - 1
     - 4

Every marker in the clip's top cell touches the clip's edge, and every
other rule has the same count in both runs. No run has an M2.b, MFil.b,
MFil.c or MFil.a2 marker, and the off-grid fill markers of the run without
rounding are gone.

We also checked the fill of Metal1 to Metal5 with region operations in the
800 um window that failed (1200 to 2000 um by 1600 to 2400 um, with two
tile seams each way), away from its edges: no fill narrower than 1 um,
closer than 0.42 um to other fill or to drawn metal, larger than 5 um or off
the 5 nm grid.

Not checked
-----------

- The rebuilt top itself. The figures above are from the trial layout.
- Timing and noise with the fill. Extraction does not see the fill, and
  Metal2 and Metal3 in the spine now carry fill 0.42 um from their routes.
- The kit's main rules on the whole filled die. They ran on the clip only.
- ``test_unfilled_top_fails_density``, which needs the top's GDS in
  ``build/fsi_top``.
