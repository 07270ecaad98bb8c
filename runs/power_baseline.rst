====================================================================
Power baseline of release 1.1 and its breakdown (run power-baseline)
====================================================================

Release 1.2 is measured against release 1.1 at full load. The top's workload
runs four carriers at 256-QAM throughout, but the partition's workload spends
the first 2,090 of its 6,920 vector cycles in idle time and at QPSK, 16-QAM
and 64-QAM. The partition is therefore taken over its 256-QAM section alone,
vector cycles 2090 to 6589 (``[power] from_ns = 15720.0``, ``to_ns =
49551.2``), and the top counts each partition at that figure. Release 1.1 was
measured again this way on its own databases with copies of its
configurations (``signoff/baseline/bsm_carrier_eco1_window.toml`` and
``signoff/baseline/bsm_top_eco1_window.toml``), each in its own output
folder:

.. code-block:: text

   make power-baseline      signoff run ... --only power,parasitics -j 4 --out build/signoff/baseline/NAME

Both runs passed their ``power`` and ``parasitics`` checks. Release 1.0 was
measured the same way for its own scaled IR check (``make
power-baseline-1.0``). Power is at the typical corner, in mW.

=========================  ========  ======  ==========  =============  ======  ========  =========  =======
Run                        Power     Clock   Sequential  Combinational  Macro   Internal  Switching  Leakage
=========================  ========  ======  ==========  =============  ======  ========  =========  =======
bsm_carrier_eco1_window    44.475    10.789  11.416      12.433         9.837   31.687    12.759     0.029
bsm_top_eco1_window        253.329   20.865  16.808      8.057          207.598 61.202    14.169     0.058
bsm_carrier_window (1.0)   44.408    10.782  11.409      12.366         9.851   31.730    12.649     0.029
bsm_top_window (1.0)       253.426   20.865  17.016      8.198          207.347 61.423    14.313     0.058
bsm_carrier_eco1 (whole)   42.109    10.656  10.736      11.546         9.170   30.085    11.995     0.029
bsm_top_eco1 (whole)       243.864   20.865  16.808      8.057          198.134 61.202    14.169     0.058
=========================  ========  ======  ==========  =============  ======  ========  =========  =======

The last two rows are the sign-off runs of release 1.1 over the whole
workloads (run closing-1.1). The window raises the partition by 5.6% and the
top by 3.9%. At the top, the macro group holds the four partitions (4 x
44.475 mW) and the five SRAMs (29.698 mW), and the internal, switching and
leakage figures hold the top's own cells only. The goals of release 1.2 are
5% below the windowed figures: at most 42.251 mW for the partition and
240.662 mW for the top.

Breakdown
=========

``scripts/power_breakdown.py`` sums the sign-off's ``power/instances.tsv`` of
each run by unit, cell function, drive strength and clock network part, and
checks that the rows add up to the sign-off's figures within 1e-6 mW. The
registers' clock-pin share is measured in an OpenROAD session on the
sign-off's own inputs with every register pin but the clock set to no
activity. Its commands:

.. code-block:: text

   python3 scripts/power_breakdown.py build/signoff/baseline/bsm_carrier_eco1_window --out build/power_breakdown/carrier
   python3 scripts/power_breakdown.py build/signoff/baseline/bsm_top_eco1_window --macro-mw bsm_carrier=44.475 \
       --partition-report bsm_carrier=build/signoff/baseline/bsm_carrier_eco1_window/report.json --out build/power_breakdown/top

Partition by unit. A cell without an RTL name takes the unit of most of its
loads.

.. code-block:: text

   unit                     cells  traced  traced mW  internal mW  switching mW  leakage mW  total mW  share %
   -----------------------  -----  ------  ---------  -----------  ------------  ----------  --------  -------
   u_dsp.u_equalizer        10767     246     0.3240       4.7192        4.2214      0.0015    8.9422    20.11
   u_dsp.u_lms               6613     114     0.0048       2.5999        1.7549      0.0009    4.3557     9.79
   u_dsp.u_derotator         5745     119     0.0346       1.9525        1.7412      0.0008    3.6945     8.31
   u_fifo                    2605    1885     1.0098       2.6332        0.8725      0.0007    3.5065     7.88
   u_dsp.u_demapper           514      35     0.0241       0.4471        0.4137      0.0001    0.8608     1.94
   u_dsp.u_phase_loop        1139      27     0.0000       0.4214        0.1937      0.0002    0.6152     1.38
   u_dsp.u_slicer             211     178     0.1160       0.3102        0.1707      0.0000    0.4809     1.08
   u_dsp.u_input              144     108     0.0279       0.2779        0.0172      0.0000    0.2952     0.66
   u_bist                     329     299     0.0169       0.1798        0.0125      0.0001    0.1924     0.43
   u_regs                      83      58     0.0000       0.1522        0.0000      0.0000    0.1522     0.34
   top level (bsm_carrier)     47      28     0.0000       0.1095        0.0000      0.0000    0.1095     0.25
   u_reset_sync                 3       0     0.0000       0.0123        0.0000      0.0000    0.0123     0.03
   clock network              537       0     0.0000       7.6037        3.1846      0.0007   10.7890    24.26
   SRAM macros                  2       0     0.0000       9.7915        0.0449      0.0003    9.8367    22.12
   port buffers               103       0     0.0000       0.0692        0.0610      0.0000    0.1302     0.29
   spare cells                336       0     0.0000       0.4076        0.0708      0.0001    0.4785     1.08
   physical cells           47089       0     0.0000      -0.0000        0.0000      0.0234    0.0234     0.05
   total                    76267    3097     1.5581      31.6872       12.7591      0.0289   44.4752   100.00

Partition by drive strength:

.. code-block:: text

   drive     cells  internal mW  switching mW  leakage mW  total mW  share %
   --------  -----  -----------  ------------  ----------  --------  -------
   1         25393      13.6637        8.1206      0.0039   21.7882    48.99
   2          2693       0.5493        1.2042      0.0005    1.7540     3.94
   4           344       0.1838        0.2198      0.0001    0.4038     0.91
   8            38       0.1068        0.0074      0.0000    0.1143     0.26
   16          457       7.3920        3.1622      0.0006   10.5549    23.73
   macro         2       9.7915        0.0449      0.0003    9.8367    22.12
   none        251       0.0000        0.0000      0.0000    0.0000     0.00
   physical  47089      -0.0000        0.0000      0.0234    0.0234     0.05
   total     76267      31.6872       12.7591      0.0289   44.4752   100.00

Partition clock network and registers:

.. code-block:: text

   part                                       cells  internal mW  switching mW  leakage mW  total mW  share %
   -----------------------------------------  -----  -----------  ------------  ----------  --------  -------
   clock gates (lgcp, slgcp)                     12       0.0542        0.0224      0.0000    0.0766     0.17
   CTS trees behind clock gates                 146       1.5794        0.7047      0.0002    2.2844     5.14
   CTS trees from the clock roots               238       4.6041        2.3115      0.0003    6.9159    15.55
   CTS dummy loads clkload*                     111       0.7882        0.0000      0.0001    0.7882     1.77
   CTS delay buffers delaybuf_*                  30       0.5778        0.1460      0.0000    0.7239     1.63
   clock network = clock_power_mw               537       7.6037        3.1846      0.0007   10.7890    24.26
     of which buffers and inverters             525       7.5495        3.1622      0.0007   10.7124    24.09
   registers (sequential group)                1560      10.0335        1.3816      0.0011   11.4162    25.67
     clock pins, internal (clock alone)        1560       6.0698             -           -    6.0698    13.65
       of which spare flops                      56       0.3963             -           -    0.3963     0.89
     rest: data pins, Q, leakage               1560       3.9638        1.3816      0.0011    5.3464    12.02
     clock pins, other pins at duty 0          1560       7.0678             -           -    7.0678    15.89
   register clock pin capacitance, switching   1560            -        0.7252           -    0.7252     1.63

Top by drive strength:

.. code-block:: text

   drive      cells  internal mW  switching mW  leakage mW  total mW  share %
   --------  ------  -----------  ------------  ----------  --------  -------
   1          21482      16.8708        5.4590      0.0053   22.3351     8.82
   2           2094       3.1872        2.7370      0.0004    5.9245     2.34
   4            712       0.7155        0.9667      0.0003    1.6824     0.66
   8            164       0.1293        0.2007      0.0001    0.3301     0.13
   16          1526      10.7003        4.7072      0.0023   15.4097     6.08
   macro          9     29.5987*       0.0988*     0.0008*  207.5983    81.95
   none        1088       0.0000        0.0000      0.0001    0.0001     0.00
   physical   81916      -0.0000        0.0000      0.0485    0.0485     0.02
   total     108991     61.2016*      14.1694*     0.0577*  253.3287   100.00

Top clock network and registers:

.. code-block:: text

   part                                       cells  internal mW  switching mW  leakage mW  total mW  share %
   -----------------------------------------  -----  -----------  ------------  ----------  --------  -------
   clock gates (lgcp, slgcp)                     78       0.2309        0.0854      0.0000    0.3163     0.12
   leveling stages clock_level_*               1008       2.5877        1.1103      0.0002    3.6981     1.46
   SRAM clock stages clock_sram_*                39       0.1003        0.0465      0.0000    0.1468     0.06
   CTS trees behind clock gates                1234       5.9330        2.3910      0.0019    8.3259     3.29
   CTS trees from the clock roots               249       4.2221        2.0398      0.0003    6.2623     2.47
   CTS dummy loads clkload*                     180       0.3046        0.0000      0.0000    0.3047     0.12
   trunk and H-tree clock_trunk/h1/h2            12       0.2332        0.2124      0.0000    0.4457     0.18
   partition and tap leaves                       8       0.1187        0.1238      0.0000    0.2425     0.10
   register splits and fanouts                  168       0.4574        0.6254      0.0001    1.0829     0.43
   balance delays clock_delay_*                   5       0.0243        0.0154      0.0000    0.0396     0.02
   other cells of the clock group                 1       0.0001        0.0002      0.0000    0.0002     0.00
   clock network = clock_power_mw              2982      14.2122        6.6503      0.0026   20.8650     8.24
     of which buffers and inverters            2903      13.9813        6.5647      0.0025   20.5485     8.11
   registers (sequential group)                4736      15.5899        1.2152      0.0033   16.8084     6.64
     clock pins, internal (clock alone)        4736       8.5660             -           -    8.5660     3.38
       of which spare flops                      86       0.6040             -           -    0.6040     0.24
     rest: data pins, Q, leakage               4736       7.0239        1.2152      0.0033    8.2423     3.25
     clock pins, other pins at duty 0          4736       9.4073             -           -    9.4073     3.71
   register clock pin capacitance, switching   4736            -        0.9691           -    0.9691     0.38

Levers
======

The ranking inputs of each level list what the ECO may change and what it
must keep. Partition:

.. code-block:: text

   item                                                 cells  internal mW  switching mW  leakage mW  total mW  share %
   ---------------------------------------------------  -----  -----------  ------------  ----------  --------  -------
   (a) drive 2 and above, outside the clock network      3031       0.6921        1.4314      0.0006    2.1241     4.78
       of which repair buffers                            476       0.1703        0.3403      0.0002    0.5107     1.15
       of which registers                                   0       0.0000        0.0000      0.0000    0.0000     0.00
       of which spare cells                               224       0.0113        0.0708      0.0000    0.0821     0.18
   (b) repair buffers outside the clock network          1953       0.3482        1.2747      0.0003    1.6232     3.65
       of which drive 1                                  1477       0.1779        0.9344      0.0002    1.1125     2.50
   (b) hold buffers (holdN, dlygate)                      291       0.1289        0.0473      0.0001    0.1763     0.40
   (c) leveling stages clock_level_*                        0       0.0000        0.0000      0.0000    0.0000     0.00
   (d) other tree buffers and inverters                   525       7.5495        3.1622      0.0007   10.7124    24.09
       clock gates, for reference                          12       0.0542        0.0224      0.0000    0.0766     0.17
   (e) frozen: SRAM macros                                  2       9.7915        0.0449      0.0003    9.8367    22.12
   (e) frozen: registers (sequential group, no spares)   1504       9.6372        1.3816      0.0011   11.0198    24.78
   spare cells, for reference                             336       0.4076        0.0708      0.0001    0.4785     1.08

Top:

.. code-block:: text

   item                                                 cells  internal mW  switching mW  leakage mW  total mW  share %
   ---------------------------------------------------  -----  -----------  ------------  ----------  --------  -------
   (a) drive 2 and above, outside the clock network      1741       0.7782        2.0469      0.0005    2.8256     1.12
       of which repair buffers                            995       0.3638        1.8086      0.0004    2.1727     0.86
       of which registers                                  68       0.3857        0.1584      0.0001    0.5442     0.21
       of which spare cells                               344       0.0000        0.0000      0.0000    0.0000     0.00
   (b) repair buffers outside the clock network          5015       0.7766        4.1353      0.0008    4.9127     1.94
       of which drive 1                                  4020       0.4128        2.3267      0.0004    2.7399     1.08
   (b) hold buffers (holdN, dlygate)                      460       0.2165        0.0790      0.0002    0.2957     0.12
   (c) leveling stages clock_level_*                     1008       2.5877        1.1103      0.0002    3.6981     1.46
   (d) other tree buffers and inverters                  1895      11.3936        5.4544      0.0024   16.8504     6.65
       clock gates, for reference                          78       0.2309        0.0854      0.0000    0.3163     0.12
   (e) frozen: SRAM macros                                  5      29.5987        0.0988      0.0008   29.6983    11.72
   (e) frozen: registers (sequential group, no spares)   4650      14.9859        1.2152      0.0033   16.2043     6.40
   (e) frozen: partitions (macro_mw)                        4      0.0000*       0.0000*     0.0000*  177.9000    70.22
       of which bsm_carrier clock network                   4            -             -           -   43.1560    17.04
   spare cells, for reference                             516       0.6040        0.0000      0.0001    0.6041     0.24

At the partition, 32.1 mW of the 44.475 mW is kept by the release's rules:
the clock network (10.789 mW, kept whole because its latest registers set the
flat skew), the registers (11.020 mW, of which 6.07 mW is their clock pins'
internal power), the two SRAMs (9.837 mW) and the spare cells (0.479 mW).
The rest is logic, 83% of it in cells of drive 1 that cannot be made
smaller. The 5% goal (2.224 mW) is 18% of everything the ECO may change.
The levers were ranked from the breakdown and from trial edits on scratch
copies of the databases, before the ECO stage was run, with the estimates
below.

===================================================  ===========  ==================================================
Lever                                                Estimate     Basis
===================================================  ===========  ==================================================
Partition: cells of drive 2 and above, downsized     0.5-0.7 mW   (a) holds 2.124 mW; a drive-1 cell takes about
                                                                  half the internal power and input load
Partition: repair buffers removed                    under 0.2    (b) holds 1.623 mW, but most sit on long or
                                                                  high-fanout nets; only the buffer's own internal
                                                                  power and input load are saved
Top: partitions, 4 copies                            2-3 mW       4 x the partition's saving
Top: clock leaves of sg13g2_buf_16                   1.5-2.5 mW   675 leaves drive only registers and gates;
                                                                  buf_8 halves a leaf's internal power
Top: leveling stages                                 0.5-1.2 mW   (c) 3.698 mW; buf_1 in place of buf_2 and fewer
                                                                  stages, each group within 10 ps
Top: logic of drive 2 and above, repair buffers      under 0.3    (a) 2.826 mW, most of it band repeaters that the
                                                                  long nets need
===================================================  ===========  ==================================================

Together the estimates reach about 2% at the partition and at the top,
well short of 5%.
