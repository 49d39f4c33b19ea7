Hand-off views on the databases of r15
======================================

We copied the routed levels of run r15 (``build/rtu_tile``, ``build/rtu_top`` and the unpacked Liberty in
``build/flow``) into a fresh build folder, removed every view that ``make handoff`` writes after the final
stage (GDS, KLayout technology, LEF, Liberty, insertion delays, mode SDCs and chain maps), and ran
``make THREADS=2 handoff`` on two cores, with the flow of commit a459c3c. No stage stamp changed, so no
stage of the flow ran again. The netlist and the SPEF are the final stage's own files of r15.

::

    scan_map: rtu_tile 8 chains, 11527 cells, written to build/rtu_tile/rtu_tile_scan.stil
    scan_map: warning: chain 13 changes clock without a lockup latch, csr_clk from cell 1654, clk from cell 1721
    scan_map: rtu_top 16 chains, 146124 cells, written to build/rtu_top/rtu_top_scan.stil
    check_handoff: 22 views of rtu_tile rtu_top pass in build/handoff
    Elapsed (wall clock) time (h:mm:ss or m:ss): 14:41.13      Maximum resident set size (kbytes): 3782960

The run took 14 min 41 s with the machine's load average between 9 and 18, most of it in the ten OpenROAD
sessions of ``flow/abstract.tcl`` and ``flow/mode_sdc.tcl``, one to four minutes each. A first run had failed on the check's own pattern for a Liberty cell, which is written in
quotes. With one view of the build folder emptied (``rtu_top_scan_chains.txt``) ``make handoff`` stopped
with ``check_handoff: FAIL rtu_top/rtu_top_scan_chains.txt: empty``, and ``make handoff-bad`` passed with
both of its faults named.

Findings
--------

* The LEF and the three Liberty views of each level came out byte for byte as r15's, so the top's stage
  stamps, which hash the tile's, stayed as they were. ``strmcmp`` finds both GDS files equal to r15's in
  every layer (only their dates differ), and reports the tile's against the top's as different.
* The flow's SPEF of each level equals, apart from its date line, the SS, TT and FF files that sign-off
  extracted, and the kit's rules hold one model (``DensityModel 0``). One SPEF a level is handed off.
* The ``func`` SDC written by ``flow/mode_sdc.tcl``, read back at SS with the SPEF, gives the tile -98.3 ps
  setup (TNS -43.74 ns) and the top -123.0 ps setup (TNS -3.69 ns) and -55.1 ps hold, against sign-off's
  -98.3, -123.0 and -56.4 ps.
* The driving cell of the constraints adds about 24 ps at SS to the clock insertion at both levels: the
  top's ``clk`` reaches its registers in 869.0 ps from an ideal edge and 893.3 ps behind ``BUFx4``.
* Chain 13 of the top holds 67 ``csr_clk`` flops (``u_csr.address_hold``, ``wdata_hold`` and
  ``csr_rdata``) at cells 1,654 to 1,720 between ``clk`` flops, and chain 15 only the other seven.
  ``flow/scan.tcl`` looks each flop's clock up by its database name, whose brackets are escaped, among the
  names that the timer returns, which are not, so each ``csr_clk`` flop with a bus index was stitched as a
  ``clk`` flop. The shift constraints have no hold check between the clocks and the shift simulation no
  delays, so neither showed it. On r15's placed top the timer lists 74 ``csr_clk`` registers, and that
  lookup finds 7 of them by database name and all 74 by the name without escapes. It stands in
  signoff/pending (``scan_map``).

Not run
-------

No ATPG tool or STIL reader has read the STIL files, and no sign-off run has read the written SDC files.
The final stage was not run again, so the netlists and SPEF files are r15's. The chain-13 fix in
``flow/scan.tcl`` needs placement and everything after it at the top and was not made.
