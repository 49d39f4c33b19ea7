r12: top on the tile of r11, to global route
============================================

The top was placed again on the tile of run r11, whose abstract has the same outline and pins as before,
and taken through its clock tree and global route with the scripts of commit 2b8a364
(``make ABSTRACT_STAGE=6_route THREADS=7 rtu_top-place``, then ``make THREADS=6 rtu_top-groute`` once the
tile's final views existed). Placement read the tile's timing views written from its routed database with
placement parasitics, and the tree stage read the final views. The tile's LEF from both is the same file.

::

    placement:    worst slack max -37.5     tns max -449.9     worst slack min -32.6
    trunk: group means from 922.2 ps to 950.2 ps
    clock balance: 55 delay buffers
    [INFO RSZ-0046] Found 1783 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    tree:         worst slack max -43.8     tns max -9166.3    worst slack min -70.3
    M7             4254191           505            0.01%             0 /  0 /  0
    Total         36126150       4607269           12.75%             0 /  0 /  0
    global route: worst slack max -287.4    tns max -105571.6  worst slack min -69.8

.. list-table::
   :header-rows: 1

   * - figure
     - r10 (tile of r09)
     - r12 (tile of r11)
   * - setup after the tree
     - -19.5 ps (r07)
     - -43.8 ps
   * - hold after the tree
     - -82.0 ps (r07)
     - -70.3 ps
   * - global-route overflow
     - 94 edges (west fence)
     - 0
   * - setup at global route
     - not recorded
     - -287.4 ps

Global routing put almost nothing on M7 (505 of 4.25 million tracks), so the long nets of the spine, among
them the texture bus between the two pass-through stages 1.2 mm apart, run on M2 to M4. That is the likely
cause of the 244 ps lost between the tree and global route, and the next run should hold such nets to
M6 and M7. Hold repair again stopped at the setup margin with one buffer, as in r07. The paths were not
read in this record.

The picture (``runs/r12_top_groute.png``) shows the spine's logic gathered at its west end, next to the ray
and hit ports, with the pass-through stages fenced to both edges.

Not run: detailed route, ECO, final, GDS and sign-off of this top. The top's sign-off figures in the README
stay those of r10.
