Global-route estimate against the routed extraction
====================================================

Global route's repair times the block with ``estimate_parasitics
-global_routing`` and the platform's unit RC (``setRC.tcl``), and keeps 15 ps
of setup margin and 10 ps of hold margin for the routed layout. On the
clean-clone build of f9fd705 that was not enough. Setup at SS went from
+15.2 ps after the repair to -24.6 ps routed and extracted, and hold at FF from
+7.2 ps to -3.8 ps. We measured the gap on that build's own databases, net by
net and endpoint by endpoint.

``make global-route-gap`` compares two views of the same netlist:

- the estimate, ``5_1_global_route.odb`` timed as ``flow/global_route.tcl``
  times it, with the global routes that the database stores;
- the routed layout, ``5_route.odb`` with ``5_3_eco_routed.spef``, the ECO's
  extraction of it.

A third view applies the correction derived below to the estimate. All views
time the functional mode, with scan enable and test mode held low, and they
reproduce the flow's figures: +15.2 ps setup at SS and +7.2 ps hold at FF for
the estimate, -24.6 ps and -3.8 ps routed. On three threads the routed view
took 6 min, the estimate 4 min and the corrected estimate 4.5 min. Every
figure below is from that run on the f9fd705 databases, with the scripts
committed with this record. Figures of paths into the SRAMs rest on their
typical-only views and are estimates.

Note that the global routes must come from the guides stored in the
database. With ``5_1_global_route.guide`` read by ``read_guides`` instead,
the estimate read +41.6 ps setup and -33.1 ps hold (scan enable and test mode
live), against +12.6 and +7.2 ps from the stored guides in the same mode, and
OpenROAD warns that guides read from a file do not support the estimate.

Wires and vias
--------------

Routing kept the global router's total length within 2.3%, but moved a fifth
of the M2 length to M3 and M4 and used 1.76 times its vias, most of the
added ones V2 and V3.

.. list-table:: Wire length (um) and vias, global route against routed, signal and clock nets
   :header-rows: 1

   * - layer
     - global route
     - routed
     - ratio
   * - M2
     - 124,952
     - 100,849
     - 0.81
   * - M3
     - 158,481
     - 167,109
     - 1.05
   * - M4
     - 97,503
     - 122,476
     - 1.26
   * - M5
     - 71,546
     - 73,524
     - 1.03
   * - M6
     - 72,462
     - 73,763
     - 1.02
   * - M7
     - 22,036
     - 21,973
     - 1.00
   * - all layers
     - 546,979
     - 559,694
     - 1.02
   * - V1 / V2 / V3 vias
     - 189,716 / 166,674 / 26,823
     - 187,042 / 387,884 / 100,751
     - 0.99 / 2.33 / 3.76
   * - V4 / V5 / V6 vias
     - 12,522 / 7,703 / 1,507
     - 24,380 / 11,622 / 1,852
     - 1.95 / 1.51 / 1.23

Detours are small. Over the 27,574 nets of at least 2 um in both views, the
routed length is 1.022 times the global route's at the median, 1.145 at the
90th percentile and 1.334 at the 99th. 701 nets are over 1.25 and 36 over
1.5, none over 2 (at most 1.86). The largest additions are 15 to 20 um on
nets of 60 to 135 um in the lanes, the crossbar and the motion store, spread
over the core rather than gathered at one place.

Unit RC
-------

We fitted each layer's unit resistance and capacitance and each cut's via
resistance to the extracted totals of the 27,255 signal nets of at least
2 um, from their routed lengths and vias (least squares with no negative
coefficient). Resistance fits to 1.2 ohm rms on nets of 747 ohm on average.
Capacitance fits to 0.69 fF rms on 3.42 fF, and the nets with 90% of their
length on one layer agree with the fit within 4%.

.. list-table:: Unit RC, setRC.tcl against the fit (ohm/um, fF/um, ohm)
   :header-rows: 1

   * - layer
     - R setRC
     - R fit
     - ratio
     - C setRC
     - C fit
     - ratio
   * - M2
     - 46.2
     - 29.7
     - 0.64
     - 0.1845
     - 0.1846
     - 1.00
   * - M3
     - 36.3
     - 31.3
     - 0.86
     - 0.1540
     - 0.1658
     - 1.08
   * - M4
     - 20.3
     - 18.0
     - 0.89
     - 0.1894
     - 0.2055
     - 1.08
   * - M5
     - 19.3
     - 19.0
     - 0.98
     - 0.1716
     - 0.1838
     - 1.07
   * - M6
     - 11.9
     - 11.9
     - 1.00
     - 0.1761
     - 0.1901
     - 1.08
   * - M7
     - 12.5
     - 12.5
     - 1.00
     - 0.1470
     - 0.1927
     - 1.31
   * - V1 to V6
     - 17.2, 17.2, 17.2, 11.8, 11.8, 8.2
     - 17.6, 17.7, 17.7, 12.2, 12.2, 8.7
     - 1.02 to 1.06
     -
     -
     -

Per net, the estimate's total capacitance matches the extraction on signal
nets (extracted over estimate 1.008 in sum, 0.64 to 1.17 from the 10th to
the 90th percentile), while its resistance is 10% high (0.904). The
estimate's wire from each pin to its gcell centre carries 12% of its signal
capacitance and 23% of its resistance, and it makes up for the low unit
capacitance of M3 to M7. On clock nets the estimate is 17% heavy in
capacitance (0.854) and 22% in resistance (0.819). Their global-route lengths
match the routed ones, but leaf nets have many sinks, each with its own pin
wire (14% of the clock nets' estimated capacitance), and the extraction sees
a coupling share of 46% on clock nets against 58% on signal nets.

Coupling
--------

Coupling is 56.9% of the extracted capacitance, 62% on average over the nets
of the 100 worst routed setup paths and 54% over those of the 100 worst hold
paths. The flow's timing has no crosstalk analysis, so coupling counts as
capacitance to ground in both views, and the estimate's unit capacitance must
carry it.

Slack
-----

The slack difference of each endpoint (routed minus estimate) is split into
the launch clock, the data path from the startpoint and the required time,
which holds the capture clock and the setup or hold time. A positive part
adds slack.

.. list-table:: Slack difference, routed minus estimate (ps)
   :header-rows: 1

   * - endpoints
     - mean
     - deviation
     - range or 1st percentile
     - launch
     - data
     - required
   * - 100 worst routed setup, SS
     - -25.6
     - 7.4
     - -53.5 to -8.5
     - +12.0
     - -13.3
     - -24.3
   * - 799 setup under 50 ps in the estimate, SS
     - -6.5
     - 20.2
     - -34.5
     -
     -
     -
   * - 100 worst routed hold, FF
     - -11.3
     - 2.7
     - -17.8 to -5.1
     - -11.5
     - -1.5
     - +1.7
   * - 18,286 hold under 50 ps in the estimate, FF
     - -0.6
     - 2.3
     - -8.3
     -
     -
     -

The ten worst of each check, from the tables of 100 that the target prints:

.. code-block:: text

   rank  setup endpoint                            estimate  routed   diff  launch   data  required
      1  u_motion_store/row[48]$_DFF_P_/D              28.8   -24.6  -53.5   +20.1  -48.4     -25.2
      2  g_lane[2].u_lane/s1_orig[117]$_DFF_P_/D       18.2    -9.7  -27.9   +22.1  -25.2     -24.7
      3  g_lane[0].u_lane/s1_orig[70]$_DFF_P_/D        35.1    -8.5  -43.6    +4.3  -21.4     -26.5
      4  g_lane[0].u_lane/s1_orig[69]$_DFF_P_/D        27.4    -8.0  -35.4    +4.3  -14.4     -25.3
      5  g_lane[0].u_lane/s1_orig[64]$_DFF_P_/D        27.6    -4.8  -32.4    +4.3  -12.1     -24.7
      6  g_lane[2].u_lane/s1_orig[187]$_DFF_P_/D       25.9    -4.3  -30.3   +22.1  -27.8     -24.6
      7  g_lane[0].u_lane/s1_orig[65]$_DFF_P_/D        25.5    -4.2  -29.7    +4.3   -9.8     -24.3
      8  g_lane[0].u_lane/s1_orig[184]$_DFF_P_/D       27.6    -3.5  -31.1   +14.5  -10.3     -35.3
      9  g_lane[2].u_lane/s1_orig[161]$_DFF_P_/D       25.1    -2.9  -28.0   +22.1  -24.6     -25.5
     10  g_lane[2].u_lane/s1_orig[1]$_DFF_P_/D         24.3    -2.8  -27.1   +22.1  -24.2     -25.0

   rank  hold endpoint                                         estimate  routed   diff  launch   data  required
      1  u_motion_store/g_bank[3].u_bank/u_macro/wdata_in[61]      11.5    -3.8  -15.4   -11.1   -3.6      -0.6
      2  u_motion_store/g_bank[3].u_bank/u_macro/wdata_in[37]      10.7    -3.8  -14.4   -11.5   -2.3      -0.6
      3  u_motion_store/g_bank[3].u_bank/u_macro/wdata_in[17]      13.3    -3.6  -16.9   -12.5   -3.8      -0.6
      4  u_motion_store/g_bank[3].u_bank/u_macro/wdata_in[40]      11.5    -2.1  -13.7   -11.5   -1.5      -0.6
      5  u_motion_store/g_bank[3].u_bank/u_macro/wdata_in[4]       10.3    -2.1  -12.4   -11.1   -0.7      -0.6
      6  u_motion_store/g_bank[3].u_bank/u_macro/wdata_in[58]      12.2    -2.1  -14.3   -11.6   -2.1      -0.6
      7  u_motion_store/g_bank[3].u_bank/u_macro/wdata_in[57]      11.6    -1.8  -13.3   -11.6   -1.1      -0.6
      8  u_motion_store/g_bank[3].u_bank/u_macro/wdata_in[16]      11.4    -1.5  -12.9   -12.2   -0.0      -0.6
      9  u_motion_store/g_bank[3].u_bank/u_macro/wdata_in[31]      11.6    -1.2  -12.8   -11.5   -0.6      -0.6
     10  u_list_out/skid_data[13]$_DFF_P_/SI                       14.0    -0.8  -14.8   -12.0  -13.2     +10.4

The worst routed endpoints are chosen for where routing cost most, so their
mean overstates the gap. The endpoints under 50 ps in the estimate give its
plain size: 6.5 ps of setup lost on average, with a spread of 20 ps.

Where the gap comes from
------------------------

- Clock arrivals. On the worst setup endpoints the required time, mostly
  the capture clock, comes 24 ps earlier when routed, with little spread,
  while the launch clock arrives 12 ps earlier on average, from 42 ps later
  to 40 ps earlier depending on its branch. The estimate's clock nets are too
  heavy, and by different amounts on different branches. At FF the register
  clocks arrive 11.5 ps earlier when routed and the SRAM clock pins do not
  move, which is most of the hold miss at the SRAM write data of
  ``g_bank[3]`` and ``g_bank[6]``.
- Unit RC. The platform's unit capacitance is 7% to 8% low on M3 to M6 and
  31% low on M7, and its unit resistance is 36% high on M2 and 11% to 14%
  high on M3 and M4. The data part of the worst setup paths is -13 ps, and
  the corrected estimate below narrows their gap by 6 ps. Those paths carry
  40 to 80 fF of wire, 62% of it coupling.
- Layer assignment. Routing moves length from M2 to M4, whose unit
  capacitance is the highest, and adds V2 and V3 vias.
- Detours matter little, with a median of 2% added length.

Correction
----------

The fitted unit RC replaces the platform's, after ``source
$platform_dir/setRC.tcl`` in ``flow/global_route.tcl``:

.. code-block:: tcl

   set_layer_rc -layer M2 -resistance 2.9703E-02 -capacitance 1.8457E-01
   set_layer_rc -layer M3 -resistance 3.1282E-02 -capacitance 1.6577E-01
   set_layer_rc -layer M4 -resistance 1.8016E-02 -capacitance 2.0553E-01
   set_layer_rc -layer M5 -resistance 1.8987E-02 -capacitance 1.8381E-01
   set_layer_rc -layer M6 -resistance 1.1874E-02 -capacitance 1.9015E-01
   set_layer_rc -layer M7 -resistance 1.2497E-02 -capacitance 1.9274E-01
   set_layer_rc -via V1 -resistance 1.7603E-02
   set_layer_rc -via V2 -resistance 1.7742E-02
   set_layer_rc -via V3 -resistance 1.7725E-02
   set_layer_rc -via V4 -resistance 1.2250E-02
   set_layer_rc -via V5 -resistance 1.2187E-02
   set_layer_rc -via V6 -resistance 8.6952E-03

With it the estimate's signal capacitance is 5% high in sum (extracted over
corrected 0.947) and its resistance right (1.018). Applied to the global-route
database in the third view, it gave:

.. list-table:: Estimate and corrected estimate against routed (ps)
   :header-rows: 1

   * - figure
     - estimate
     - corrected
   * - worst setup at SS, view (routed -24.6)
     - +15.2
     - +5.6
   * - worst hold at FF, view (routed -3.8)
     - +7.2
     - +7.4
   * - setup under 50 ps (endpoints, mean difference, deviation)
     - 799, -6.5, 20.2
     - 989, +1.0, 20.5
   * - setup under 50 ps (1st percentile, worst, share worse routed)
     - -34.5, -53.5, 77%
     - -27.4, -49.9, 48%
   * - setup, view's own 100 worst (mean, deviation)
     - -3.7, 14.3
     - +3.0, 8.7
   * - setup, 100 worst routed (mean, deviation)
     - -25.6, 7.4
     - -19.3, 8.8
   * - hold under 50 ps (mean, deviation, 1st percentile)
     - -0.6, 2.3, -8.3
     - -1.0, 2.2, -9.2
   * - hold, 100 worst routed (mean, deviation)
     - -11.3, 2.7
     - -12.3, 2.8

The correction removes the mean setup error and cuts the spread on the
estimate's own worst endpoints from 14.3 to 8.7 ps, but the spread over all
near-critical endpoints stays at 20 ps. That spread comes from the clock
branches, which one unit RC per layer cannot fix. ``set_wire_rc -clock`` sets only the placement
estimate, since the global-route estimate takes every net's RC from its
layers. The correction does nothing for hold.

Margin left
-----------

- Setup: the 21 endpoints that fail when routed had 7.0 to 28.9 ps in the
  corrected estimate, and the 1st percentile of the difference is -27.4 ps,
  so with the correction the repair needs about 30 ps of setup margin where it
  has 15 ps. 370 endpoints are under 30 ps in the corrected estimate, against
  44 under 15 ps.
- Hold: the 15 endpoints that fail when routed had 9.2 to 18.7 ps in the
  corrected estimate, 14 of them SRAM write data. A flat 20 ps hold margin
  would cover them but would put 10,674 endpoints under the margin, against
  17 at 10 ps. The miss comes from the clock arrival at the SRAMs, and a
  margin on those paths only, or a fix of that arrival, fits it better than
  a flat margin.

Not checked
-----------

- The margins come from one build. Repair with the correction and the new
  margins changes the netlist, and a full build must confirm them.
- The correction was fitted and tested on the same nets, so the figures of
  the third view are not an independent test.
- The fit covers signal nets only. Clock nets were compared but not
  fitted.
- The estimate's pin-wire share is its total less its global-route lengths
  and vias times the unit RC. That the estimate builds a wire from each pin to
  its gcell centre was read from the OpenROAD source.
- ``set_wire_rc -clock`` was not tried in the corrected view. That it sets
  only the placement estimate was also read from the source.
- Only the functional mode and the SS and FF corners were compared.

Routing the corrected build
---------------------------

The development build dev2 (08da573), whose global route used the fitted RC
and the 30 ps setup margin, ended global route at +30.2 ps SS setup and
+10.0 ps FF hold with no overflow:

.. code-block:: text

   Global route slow setup: worst -31.9 ps, total -6951.7 ps
   Global route fast hold: worst -20.2 ps, total -87.1 ps
   [INFO RSZ-0051] Resized 343 instances: 11 up, 0 up match, 0 down, 332 VT
   [INFO RSZ-0032] Inserted 239 hold buffers.
   Repaired global route slow setup: worst 30.2 ps, total 0.0 ps
   Repaired global route fast hold: worst 10.0 ps, total 0.0 ps

Its detailed routing on five threads left 26,239 violations after
iteration 0, against 26,621 on the f9fd705 build, and was stopped in iteration 1 to free memory for another run. An earlier
detailed routing of dev1 beside it had been killed by the kernel for want of
memory (22 GB each, on a 48 GB machine), so only one detailed route now runs
at a time.

After the correction: the clean build
-------------------------------------

The clean-clone ``make signoff`` of 7b5017b (runs/closure.rst) is the first
routed build whose global route used the fitted RC and the 30 ps setup
margin. ``make global-route-gap NUM_CORES=3`` ran on its databases, with
``GAP_RC`` set to the twelve ``set_layer_rc`` lines of
``flow/global_route.tcl``, so that its estimate view times the block as the
flow's global route does. The view reproduces the flow's figures: +30.2 ps
setup at SS and +10.0 ps hold at FF in the estimate, +12.1 ps and -7.6 ps
routed.

.. list-table:: Global-route estimate against routed slack, before and after
   the correction (ps; difference is routed minus estimate)
   :header-rows: 1

   * - figure
     - f9fd705 build (platform RC, 15 ps setup margin)
     - clean build of 7b5017b (fitted RC, 30 ps setup margin)
   * - worst setup at SS, estimate and routed
     - +15.2, -24.6
     - +30.2, +12.1
   * - setup, 100 worst routed endpoints: mean, deviation, range
     - -25.6, 7.4, -53.5 to -8.5
     - -12.8, 5.8, -26.1 to -0.7
   * - the same, launch, data and required parts (means)
     - +12.0, -13.3, -24.3
     - +26.8, -8.4, -31.2
   * - setup under 50 ps in the estimate: endpoints, mean, deviation, 1st
       percentile
     - 799, -6.5, 20.2, -34.5
     - 527, +7.5, 22.2, -22.3
   * - setup endpoints failing when routed
     - 21
     - 0
   * - worst hold at FF, estimate and routed
     - +7.2, -3.8
     - +10.0, -7.6
   * - hold, 100 worst routed endpoints: mean, deviation, range
     - -11.3, 2.7, -17.8 to -5.1
     - -5.5, 2.6, -18.6 to -2.6
   * - the same, launch, data and required parts (means)
     - -11.5, -1.5, +1.7
     - -18.9, -1.9, +15.4
   * - hold under 50 ps in the estimate: endpoints, mean, deviation, 1st
       percentile
     - 18,286, -0.6, 2.3, -8.3
     - 18,278, -0.9, 1.8, -6.3
   * - hold endpoints failing when routed
     - 15
     - 1
   * - clock nets, extracted over estimated capacitance
     - 0.85
     - 0.81

The unit RC fitted again on this build's nets is within 1% of the committed
values on every layer (the ``Proposed correction`` lines of the report), so
the fit carries from one build to the next. The gap on the worst setup
endpoints halved, and the 30 ps margin held it: the worst routed endpoint
kept 12.1 ps, and its difference (-26.1 ps at most) stayed inside the margin.
The clock part did not change. The routed clock nets carry 19% less
capacitance than the estimate's, the launch and capture clocks both arrive
earlier, and by amounts that vary by branch (launch part deviation 19.8 ps).

Hold gained on average (the worst 100 lost 5.5 ps instead of 11.3), but its
one routed miss lost 18.6 ps: the scan chain link from
``u_config/core_in_reset`` to ``u_temporal/product_sum[26]`` SI, a one-net
path whose launch clock arrives 33.3 ps earlier routed than estimated, with
20.0 ps of it returned by the capture clock. That is the clock-estimate error
again, on a register whose branch the estimate places late. The ECO's hold
step mended it with one swap (the launching register to RVT), and no other
endpoint needed one.

What limits the estimate now is the clock nets. The global-route estimate
takes every net's RC from its layers, with unit values fitted on signal nets,
while the clock nets see less coupling when routed (46% of their capacitance
against 58% on signal nets, above) and the estimate gives each of their many
leaf pins a wire of its own. A correction for the clock nets alone (a scale
on their capacitance after ``estimate_parasitics -global_routing``, or a
routed clock before the data repair) has not been tried.

