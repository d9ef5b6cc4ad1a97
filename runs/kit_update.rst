Late kit update
===============

The specification's late kit update ("Late kit update (ECO)") bans every xp33 drive in the
three threshold voltages and the SLVT clock gates, and raises wire capacitance per unit
length by 12% on M1 to M7. ``make kit`` applies both changes by script
(``flow/kit_update.py``) to the installed ASAP7 platform and writes the updated kit to
``build/kit``. Nothing of the kit itself is committed. The ECO stage is not part of this
record.

What the flow and the sign-off read
-----------------------------------

The flow reads, for each of the SS, TT and FF corners, fifteen Liberty files (AO, INVBUF,
OA, SEQ and SIMPLE in LVT, RVT and SLVT), the platform's ``setRC.tcl`` for its wire
estimates, the extraction rules ``rcx_patterns.rules`` and the technology LEF.

We ran the sign-off command's slack check alone on the frozen routed design, in a folder
of our own, and read its scripts:

- Each corner reads the same fifteen Liberty files straight from the platform, with the
  macros' typical views. The SEQ files go through run-time copies without the clock gate's
  ``when`` condition, as in ``flow/corners.tcl``.
- Extraction runs once, with the platform's ``rcx_patterns.rules``, and its SPEF serves all
  three corners (the three files are identical). Via resistances are the command's own.
- It read no Liberty or rules of its own.

So the ECO's sign-off configuration must point each corner's ``lib`` and ``rcx`` at
``build/kit``. The run gave setup +19.1 ps and hold +5.1 ps, the figures of run F3. They
stand as the values before the kit update.

What changed
------------

======================  ======================================================================
file in ``build/kit``   change
======================  ======================================================================
``lib/*.lib`` (45)      The banned cells are removed from the flow's fifteen files of each
                        corner, written uncompressed under the kit's names.
``dont_use.txt``        The 100 banned cell names, one a line, for the ECO's dont-use list.
``rules``               Coupling and fringe capacitance times 1.12 in every table of Metal 1
                        to 7 (210 tables, 3,050 values on 1,821 rows). Distances, the
                        resistance column, the RESOVER tables and Metal 8 to 10 are unchanged.
``setRC.tcl``           ``set_layer_rc -capacitance`` times 1.12 on M1 to M7, and the
                        capacitance of ``set_wire_rc -signal`` and ``-clock``, which average
                        the signal layers M2 to M7. Resistances and vias are unchanged.
``tech.lef``            Unchanged. The ASAP7 technology LEF has no ``CAPACITANCE CPERSQDIST``
                        or ``EDGECAPACITANCE`` on any layer, and ``report_layer_rc`` reads
                        zero capacitance from it.
``kit.rpt``             What the script changed, with the checksums of its inputs.
======================  ======================================================================

The rules number metals by routing level, so the script maps Metal 1 to 7 to M1 to M7 from
the LEF's layer order, and checks that the rules' ``LayerCount`` matches its ten routing
layers.

The estimate's layer RC, in fF/um:

=====  =========  =========
layer  platform   updated
=====  =========  =========
M1     1e-10      1.12e-10
M2     0.184542   0.206687
M3     0.153955   0.17243
M4     0.189434   0.212166
M5     0.171593   0.192184
M6     0.176146   0.197284
M7     0.14703    0.164674
=====  =========  =========

M1 keeps the platform's placeholder, which stands in for a negative fitted value. The
signal and clock averages go from 0.173323 to 0.194122 and from 0.144549 to 0.161895.

Banned cells
------------

The kit names its cells ``BASExp33_ASAP7_75t_L``, ``_R`` and ``_SL``, the last letters
giving the threshold voltage. Each Vt has 30 xp33 cells in every corner: 11 AOI and 12 OAI
forms, A2O1A1I, O2A1O1I, INV, NAND2, NAND3, NOR2 and NOR3. Each sits in the files of its
own Vt. The SLVT SEQ library holds ten clock gates, ICGx1, x2, x2p67DC, x3, x4, x4DC, x5,
x5p33DC, x6p67DC and x8DC.

======  ====  =====  ============  ===========  ====
corner  Vt    cells  xp33 removed  ICG removed  left
======  ====  =====  ============  ===========  ====
SS      LVT   202    30            0            172
SS      RVT   202    30            0            172
SS      SLVT  202    30            10           162
TT      LVT   202    30            0            172
TT      RVT   202    30            0            172
TT      SLVT  202    30            10           162
FF      LVT   202    30            0            172
FF      RVT   202    30            0            172
FF      SLVT  202    30            10           162
======  ====  =====  ============  ===========  ====

Removal does not break a read, so no cell needed a ``dont_use`` mark instead. The timer
read all 45 files back (``flow/kit_check.tcl``), with 15 libraries and 506 cells in each
corner and none of the banned cells. Its warnings come from the platform's own files. Note
that the kit's ``asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz`` holds a library named
``asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407``, and the updated file keeps that name.

Capacitance before and after
----------------------------

``make kit-compare`` extracts two layouts with the platform's rules and with the updated
ones. The first is a probe with a 50 um wire on each metal between two neighbours at the
layer's pitch.

=====  ==========  ==========  ======
layer  old fF/um   new fF/um   ratio
=====  ==========  ==========  ======
M1     0.22028     0.24671     1.1200
M2     0.21017     0.23539     1.1200
M3     0.21616     0.24210     1.1200
M4     0.24556     0.27503     1.1200
M5     0.24965     0.27961     1.1200
M6     0.26747     0.29956     1.1200
M7     0.26684     0.29886     1.1200
M8     0.24271     0.24271     1.0000
M9     0.24414     0.24414     1.0000
=====  ==========  ==========  ======

The second is the frozen routed design (``build/flow/final/orache_rast.def``), whose
signals run on M1 to M7 only:

::

  nets 64710  total 67852.5 fF -> 75997.0 fF  ratio 1.1200  per net min 1.1200 median 1.1200 max 1.2198

The total with the platform's rules equals that of the sign-off command's own SPEF of the
same design (67.852 pF), so both extract alike. Twenty nets of about 2 fF rose by more than
12%, up to 22%. In the one we traced (``net9084``), the new extraction keeps a 0.22 fF
coupling to a neighbour that the old one does not list.

Banned instances of the frozen design
-------------------------------------

``scripts/check_banned_cells.tcl`` on the frozen netlist and DEF:

::

  FIGURE banned_instances 0
  PASS  banned cells: none in 61255 instances      (build/flow/final/orache_rast.v)
  PASS  banned cells: none in 412036 instances     (build/flow/final/orache_rast.def)

The netlist's clock gates are 20 ``ICGx1_ASAP7_75t_L`` and 5 ``ICGx4_ASAP7_75t_L``, and it
holds no xp drive at all, since the flow's dont-use list bars ``*xp*``. The ECO therefore
has no cell to replace for the ban, only the new capacitance to meet.

Checks on bad inputs
--------------------

``make check-kit-bad`` passes only when each bad input stops with its own message:

::

  === no_liberty
  ERROR: kit update: 45 of 48 inputs not found: tests/cases/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib ...
  === rules_without_m1
  ERROR: kit update: tests/cases/kit_rules_no_m1.rules: no capacitance values for M1 (Metal 1)
  === original_liberty
  FAIL  kit: banned cells are still in the Liberty

The script also stops where a corner and Vt has no xp33 cell, the SLVT library has no ICG
cell, the corners ban different cells, ``setRC.tcl`` lacks a scaled layer, the LEF states
capacitance on only some of them, or a line of the rules is not understood. The target
was seen to fail once when the update was replaced by a command that accepts anything.

Not run
-------

- The ECO itself, and sign-off timing at the new capacitance, which needs the ECO's own
  sign-off configuration with the updated Liberty and rules.
- The technology LEF has nothing to scale, so a tool that took wire capacitance from the
  LEF alone would see no change. Neither the flow nor the sign-off command does.
- The frozen database holds its technology from the floorplan on. An ECO that reads it
  takes the updated capacitance only from ``build/kit/setRC.tcl`` and ``build/kit/rules``.
