Flow parasitics against sign-off's extraction
=============================================

The flow repairs timing on estimated wire parasitics: at placement and
after the clock tree on the placement estimate (a Steiner tree at the
``set_wire_rc`` values), after global route on the global route estimate
(the route's segments at the ``set_layer_rc`` values of each layer and cut).
Sign-off extracts the routed layout once with the kit's OpenRCX rules and
the technology LEF's cut resistance, and scales capacitance by 1.12 at slow
and 0.88 at fast. With the platform's values the top of run top-08 met
setup at +0.143 ns after global route, where the ECO round's extraction of
the same route read -1.326 ns.

``flow/lib/rc.tcl`` now holds values fitted to sign-off's extraction of runs
port-08 and top-08, one set for each level, with capacitance scaled at each
corner as sign-off scales it. Every stage of the flow, the ECO round and the
pre-route stand-ins read it in place of the platform's file.

Derivation
----------

``make rc-fit`` (``scripts/rc_fit.py``) reads each net's total capacitance
and summed resistance from sign-off's typical extraction, its routed length
on each layer and its vias on each cut layer from sign-off's database, and
what the two estimates see of it: the Steiner length and the global route's
length and vias on each layer. Each value is then a least-squares fit
without offset, over 16,982 nets of the partition and 11,330 of the top:

- layer and via resistance against the routed wires,
- layer capacitance against the global route, which the estimate reads and
  which lays 54% (top) to 82% (partition) more wire on Metal2 than the
  detailed router,
- wire capacitance of the placement estimate as the total over the Steiner
  length, and its resistance weighted by each net's capacitance, so that
  the error is one of wire delay.

Metal1 carries no routed signal wire and TopMetal2 is above the top's
highest routing layer, so both take the LEF values scaled as the layer next
to them. The partition routes nothing on TopMetal1 and takes the top's value.

.. list-table::
   :header-rows: 1

   * - Value
     - Platform
     - egr_port
     - egr_top
   * - Metal2 to Metal5 resistance (ohm/um)
     - 2.54, 1.54, 0.63, 0.68
     - 0.440, 0.442, 0.436, 0.440
     - 0.435, 0.440, 0.435, 0.440
   * - TopMetal1 resistance (ohm/um)
     - none
     - 0.0128
     - 0.0114
   * - Via1 to Via4, TopVia1 (ohm)
     - 2, 2, 2, 2, 0.4
     - 20.08, 20.06, 20.07, 20.01, 3.94
     - 20.06, 20.11, 20.11, 20.13, 3.94
   * - Metal2 to Metal5 capacitance, typical (fF/um)
     - 0.169, 0.183, 0.166, 0.086
     - 0.102, 0.151, 0.140, 0.160
     - 0.121, 0.188, 0.089, 0.211
   * - TopMetal1 capacitance, typical (fF/um)
     - none
     - 0.136
     - 0.130
   * - signal wire (ohm/um, fF/um typical)
     - 2.07, 0.173
     - 0.838, 0.159
     - 0.787, 0.201
   * - clock wire (ohm/um, fF/um typical)
     - 2.49, 0.145
     - 1.520, 0.153
     - 1.243, 0.182

Resistance fits the routed wires exactly (R2 1.000, 0.5% rms a net). The
layer capacitance fits with R2 0.960 at the partition and 0.964 at the top,
and the wire capacitance of the placement estimate with R2 0.955 at both,
but a single net scatters by about 40% of the mean net. On nets over
500 um at the top the extraction lies 17% (one standard deviation) either
side of the layer fit, from the neighbours that each wire happens to have.
The routed length is 1.019 times the Steiner length in the partition and
1.058 times at the top, which the wire values carry.

Correlation
-----------

``make rc-correlation`` (``scripts/rc_correlation.tcl``) times func at slow
with the flow's Liberty and constraints, first with the platform's values and
then with ``flow/lib/rc.tcl``, each at placement and global route, then reads
the extraction and compares the slack at its 20 worst endpoints. On the
databases that sign-off extracted (``layout/final.odb`` of port-08 and
top-08), setup slack in ns:

.. code-block:: text

   endpoint                                   sign-off  platform placement  platform grt  flow placement  flow grt
   u_transmit/tx_data[25]$_DFFE_PN0P_/D         -0.007               0.325         0.221           0.234     0.273
   u_transmit/crc_express[25]$_DFFE_PN1P_/D      0.007               0.395         0.204           0.323     0.317
   u_transmit/crc_express[19]$_DFFE_PN1P_/D      0.057               0.440         0.540           0.358     0.436
   u_transmit/crc_preempt[19]$_DFFE_PN1P_/D      0.065               0.461         0.594           0.381     0.420
   u_transmit/crc_preempt[25]$_DFFE_PN1P_/D      0.067               0.440         0.536           0.369     0.372
   u_transmit/tx_data[26]$_DFFE_PN0P_/D          0.091               0.456         0.458           0.385     0.418
   u_transmit/tx_data[8]$_DFFE_PN0P_/D           0.117               0.316         0.482           0.229     0.259
   u_transmit/tx_data[19]$_DFFE_PN0P_/D          0.123               0.521         0.648           0.454     0.472
   u_transmit/crc_preempt[26]$_DFFE_PN1P_/D      0.196               0.608         0.714           0.510     0.531
   u_transmit/crc_express[26]$_DFFE_PN1P_/D      0.199               0.624         0.564           0.528     0.510
   u_transmit/tx_data[7]$_DFFE_PN0P_/D           0.219               0.323         0.468           0.236     0.281
   u_transmit/crc_preempt[23]$_DFFE_PN1P_/D      0.237               0.622         0.424           0.571     0.600
   u_transmit/tx_data[28]$_DFFE_PN0P_/D          0.273               0.389         0.238           0.319     0.392
   u_transmit/crc_express[23]$_DFFE_PN1P_/D      0.292               0.564         0.241           0.512     0.523
   u_transmit/tx_data[2]$_DFFE_PN0P_/D           0.293               0.750         0.800           0.683     0.613
   u_transmit/tx_data[23]$_DFFE_PN0P_/D          0.298               0.677         0.598           0.611     0.615
   u_transmit/tx_data[24]$_DFFE_PN0P_/D          0.301               0.609         0.638           0.538     0.522
   u_transmit/crc_preempt[5]$_DFFE_PN1P_/D       0.302               0.611         0.284           0.550     0.556
   u_transmit/crc_express[15]$_DFFE_PN1P_/D      0.307               0.570         0.271           0.519     0.501
   u_transmit/crc_preempt[28]$_DFFE_PN1P_/D      0.319               0.439         0.244           0.373     0.370

.. code-block:: text

   endpoint                                   sign-off  platform placement  platform grt  flow placement  flow grt
   u_top_regs/ack_rdata[23]$_SDFFCE_PN0P_/D     -0.497               0.680         1.056          -0.270    -0.404
   u_top_regs/ack_rdata[21]$_SDFFCE_PN0P_/D     -0.386               0.821         0.832          -0.130     0.105
   u_top_regs/ack_rdata[0]$_DFFE_PP_/D          -0.167               0.962         1.095           0.296     0.328
   u_top_regs/ack_rdata[24]$_DFFE_PP_/D         -0.151               0.692         0.617          -0.024     0.086
   u_stats_engine1/last_data[30]$_DFF_P_/D      -0.045               0.567         0.319          -0.073    -0.103
   u_stats_engine1/last_data[24]$_DFF_P_/D      -0.014               0.597         0.354          -0.014    -0.008
   u_stats_engine1/last_data[31]$_DFF_P_/D      -0.010               0.647         0.355           0.070    -0.018
   u_stats_ram1/u_macro/A_DIN[25]                0.031               0.672         0.451          -0.006     0.074
   u_stats_engine1/last_data[25]$_DFF_P_/D       0.037               0.654         0.441           0.041     0.052
   u_stats_ram1/u_macro/A_DIN[30]                0.154               0.799         0.552           0.108     0.133
   u_stats_engine1/clear_count[7]$_DFFE_PN0P_/D  0.177               1.007         0.360           0.287     0.240
   u_desc_dispatch/desc_addr[11]$_DFFE_PP_/D     0.179               0.321         0.219           0.123     0.240
   u_stats_engine1/last_data[27]$_DFF_P_/D       0.190               0.831         0.581           0.277     0.206
   u_desc_dispatch/desc_priority[2]$_DFFE_PP_/D  0.212               0.369         0.257           0.062     0.185
   u_stats_engine1/last_data[22]$_DFF_P_/D       0.218               0.562         0.303           0.067     0.123
   u_desc_dispatch/desc_length[38]$_DFFE_PP_/D   0.221               0.404         0.308           0.141     0.320
   u_desc_dispatch/desc_addr[14]$_DFFE_PP_/D     0.231               0.354         0.263           0.162     0.303
   u_stats_engine1/last_data[28]$_DFF_P_/D       0.240               0.626         0.402           0.142     0.227
   u_desc_dispatch/desc_addr[13]$_DFFE_PP_/D     0.245               0.523         0.346           0.317     0.360
   u_top_regs/ack_rdata[22]$_DFFE_PP_/D          0.246               1.128         0.915           0.490     0.587

The estimate minus sign-off, as a mean over the 20 worst endpoints with the
count inside 0.050 ns, and as mean and standard deviation over the 200
worst:

.. list-table::
   :header-rows: 1

   * - Level and estimate
     - Worst 20, platform
     - Worst 20, flow
     - Worst 200, platform
     - Worst 200, flow
   * - egr_port placement
     - +0.319 (0 of 20)
     - +0.246 (2 of 20)
     - +0.119, 0.130
     - +0.056, 0.126
   * - egr_port global route
     - +0.270 (3 of 20)
     - +0.261 (0 of 20)
     - -0.102, 0.228
     - +0.046, 0.130
   * - egr_top placement
     - +0.605 (0 of 20)
     - +0.048 (5 of 20)
     - +0.260, 0.295
     - -0.112, 0.122
   * - egr_top global route
     - +0.446 (3 of 20)
     - +0.096 (8 of 20)
     - +0.069, 0.241
     - +0.019, 0.108

The global route of each run, before the ECO round changed its netlist, was
compared in the same way against an extraction of the flow's own routed
database (``RC_ROUTED``, ``scripts/rc_extract.tcl``), which reads the ECO
round's figure of -1.326 ns at the top. There the top's global route
estimate reads -0.963 ns with the flow's values and +0.158 ns with the
platform's, and over the 200 worst endpoints it is +0.013 ns off on average
(+0.263 with the platform's). In the partition, whose extraction reads
-0.089 ns, the two read +0.157 and +0.107 ns, and +0.095 and -0.041 ns over
the 200 worst.

Residue
-------

The aim of 50 ps at every one of the 20 worst endpoints is not met. The
means over the 200 worst endpoints come within 0.06 ns, except the top's
placement estimate at -0.112 ns, but the scatter of 0.11 to 0.13 ns stays.
It comes from the coupling of each net to its neighbours, which no value
per layer can carry, and the worst endpoints at sign-off are those whose
nets lie on the heavy side of it:

- The 20 worst paths of the partition run through 166 nets with 2,449 fF
  of extracted wire against 2,335 fF at placement and 2,350 fF at global
  route (4.7% and 4.0% less). They are the CRC and data cone of
  ``u_transmit``, driven by one-drive gates (``o21ai_1``, ``xnor2_1``,
  ``a21oi_1``) at up to 1.5 ns of slew, where a femtofarad costs about
  10 ps. On ``u_transmit/_0698_`` alone the extraction reads 71.0 fF
  against 54.9 fF at placement, which costs 0.18 ns of the 0.31 ns that
  the placement estimate misses on the worst path through it.
- The top's 20 worst paths run through 241 nets with 8,934 fF against
  8,617 and 8,703 fF (3.6% and 2.6% less), most of it on the read mux
  nets of ``top_regs`` along the south strip (``u_top_regs/_0534_``,
  213 fF against 170 fF at placement). At the top 5% of the signal wire
  capacitance moves the placement estimate at the 20 worst endpoints by
  0.17 ns.

The flow's setup margin of 0.20 ns is about 1.5 times that scatter, and the
ECO round with its own extraction is left to finish.

Runs on the fitted values
-------------------------

port-09, port-10, top-09 and top-11 were built with ``flow/lib/rc.tcl``. The
ECO round's sign-off-like extraction of each first route, before its repair,
against the flow's own last estimate at global route:

.. list-table::
   :header-rows: 1

   * - Run
     - Flow values
     - Global route, flow's setup (ns)
     - Extraction of the route (ns)
     - Endpoints missing
   * - top-08
     - platform
     - +0.143
     - -1.326
     - 16
   * - port-09
     - fitted
     - +0.110
     - -0.020
     - 8
   * - port-10
     - fitted
     - +0.201
     - -0.120
     - 34
   * - top-09
     - fitted
     - met at the 0.20 ns margin
     - -0.118
     - 3
   * - top-11
     - fitted
     - +0.200
     - +0.099
     - 0

``make rc-correlation`` on the global-route databases of port-10 and top-11
against an extraction of their routed databases (``RC_ROUTED``), setup at
the slow corner, estimate minus extraction in ns:

.. code-block:: text

   egr_port (port-10)     worst 20: mean  worst  within 50 ps    worst 200: mean  deviation
   platform placement               0.180  0.521   5/20                     0.079  0.100
   platform grt                     0.081  0.890   3/20                    -0.269  0.256
   flow placement                   0.132  0.419   9/20                     0.057  0.085
   flow grt                         0.120  0.475   4/20                    -0.042  0.110

   egr_top (top-11)
   platform placement               0.296  1.043   0/20                     0.251  0.243
   platform grt                     0.132  1.584   9/20                     0.049  0.260
   flow placement                   0.032  0.151  14/20                    -0.056  0.109
   flow grt                         0.081  0.227   4/20                    -0.037  0.119

At the top the flow's placement estimate now reads within 50 ps at 14 of
the 20 worst endpoints, and the ECO round of top-11 had nothing to repair.
At the partition the 20 worst endpoints are still the transmitter's
one-drive cones, read about 0.12 ns optimistic, so the aim of 50 ps at the
worst 20 endpoints is met at neither level's global route. The ECO round
closes that residue (port-10: -0.120 ns to +0.046 ns at sign-off). The
top-11 global-route database used here was rebuilt from the same inputs
after the run, when a stage's constraint file had changed only in a
condition that holds after scan stitching; it matched the routed
database's endpoints without a miss.

Not covered
-----------

The derivation's figures are on the databases of port-08 and top-08,
which the platform's values built. Only setup in func at slow was compared. The typical and fast corners take
the fit with sign-off's capacitance scale and were not correlated, and hold
was not compared. The clock tree databases were not compared against an
extraction of the same netlist, since the repair at global route changes
it. Both sides of every comparison read the partition through the same
Liberty view at the top, so the view's own error is not part of these
figures.
