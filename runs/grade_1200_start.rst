1.2 GHz grade: release 1.1 at 0.833 ns
======================================

Before any change for the grade, the routed databases of release 1.1
(sha256 ``41fe02b54282aa74`` lane, ``a11e6621ae27fb4d`` top, as in the
release 1.1 record) were timed against the grade's constraints
(``constraints/grade_1200``): ``clk`` at 0.833 ns in the functional mode,
the lane's port budgets at half the period (416 ps), the top's port budgets
of the specification unchanged and the crossings bounded by 0.833 ns. Setup
was read at SS and hold at FF, in both modes, with each corner's extracted
parasitics. ``make grade-start`` runs it in under a minute and writes the
endpoint lists, path reports and the tables below, which
``scripts/grade_start_summary.py`` generated from run ``grade_start`` at
commit ``9085946`` (the grade's RTL was not yet read by any step).

The SLVT trial puts every cell on a failing setup path into its SLVT twin
(same footprint) and times again at SS, then at FF with the same cells, to
show what SLVT alone gains and what hold it costs. In the lane it swapped
1,625 cells (2,077 SLVT instances of 42,470, fill and taps included); in
the top, 44.

Each level alone
----------------

The lane's endpoints are named by the register or macro pin that they end
at, the bits and copies of a register folded into ``[*]``. The top is timed
with the lane's routed timing model, so its paths end at the lane's pins.

Lane
~~~~

=====  ========  =============  =========  =======  ==========  ==========
mode   check     netlist        endpoints  failing  worst (ps)  total (ps)
=====  ========  =============  =========  =======  ==========  ==========
func   setup SS  1.1 as routed  8035       479      -126.8      -15767.8  
func   setup SS  SLVT trial     8035       31       -110.9      -1327.6   
shift  setup SS  1.1 as routed  8035       0        5760.1      0.0       
func   hold FF   1.1 as routed  8035       0        6.8         0.0       
func   hold FF   SLVT trial     8035       0        8.5         0.0       
shift  hold FF   1.1 as routed  8035       0        6.8         0.0       
=====  ========  =============  =========  =======  ==========  ==========

Failing setup endpoints, func mode, 1.1 as routed:

=============================================  =============  =========  ==========
endpoint register or pin                       path           endpoints  worst (ps)
=============================================  =============  =========  ==========
u_dp.u_cmac.m2_sums                            flop to flop   8          -126.8    
u_dp.u_cmac.ac_product_i                       flop to flop   11         -122.2    
u_dp.u_cmac.ac_product_q                       flop to flop   10         -111.4    
u_dp.u_sport.u_sbuf1.u_bank0/ce_in             flop to macro  1          -88.4     
u_dp.u_sport.u_sbuf0.u_bank0/wd_in             flop to macro  41         -85.0     
u_dp.u_sport.u_sbuf0.u_bank1/wd_in             flop to macro  39         -83.4     
u_dp.u_sport.u_queue.head_data                 flop to flop   26         -82.6     
u_seq.g_loop[*].count                          flop to flop   50         -81.5     
u_dp.u_cmac.wb_doubled_i                       flop to flop   40         -77.7     
u_dp.u_sport.u_sbuf0.u_bank1/ce_in             flop to macro  1          -72.1     
u_dp.u_sport.u_sbuf0.u_bank0/ce_in             flop to macro  1          -64.8     
u_dp.u_sport.held_sample                       flop to flop   19         -62.2     
u_dp.u_sport.u_sbuf1.u_bank1/ce_in             flop to macro  1          -61.4     
u_dp.u_sport.u_sbuf1.u_bank1/addr_in           flop to macro  6          -49.6     
u_dp.u_sport.u_sbuf1.u_bank0/addr_in           flop to macro  6          -45.7     
u_dp.u_sport.u_sbuf1.u_bank0/wd_in             flop to macro  17         -45.5     
u_dp.u_cmac.wb_doubled_q                       flop to flop   40         -45.2     
u_dp.u_sport.u_sbuf0.u_bank0/addr_in           flop to macro  6          -41.7     
u_dp.u_sport.u_sbuf1.u_bank1/wd_in             flop to macro  14         -41.4     
u_dp.u_sport.u_queue.entry_data                flop to flop   7          -34.3     
u_dp.u_sport.u_sbuf0.bank_sel                  flop to flop   1          -30.4     
u_dp.u_sport.u_sbuf0.u_bank0/we_in             flop to macro  1          -30.3     
u_dp.u_cmac.g_acc[*].value_i                   flop to flop   68         -28.7     
u_dp.u_sport.u_sbuf0.u_bank1/we_in             flop to macro  1          -26.0     
u_dp.u_sport.u_queue.g_slot[*].u_cg.u_icg/ENA  port to gate   22         -25.0     
u_dp.u_cmac.ac_base_i                          flop to flop   18         -23.4     
u_dp.u_sport.fill_count                        flop to flop   8          -23.2     
u_dp.u_sport.ready                             flop to flop   1          -22.3     
u_ucode.u_bank_hi/addr_in                      flop to macro  7          -22.0     
u_dp.u_sport.u_queue.head_data                 port to flop   1          -20.4     
u_dp.u_sport.u_sbuf0.u_bank1/addr_in           flop to macro  1          -6.1      
u_dp.u_sport.full                              flop to flop   1          -5.8      
u_dp.u_sport.u_sbuf1.u_bank1/we_in             flop to macro  1          -2.4      
u_dp.u_cmac.g_acc[*].value_q                   flop to flop   4          -1.2      
=============================================  =============  =========  ==========

Failing setup endpoints, func mode, SLVT trial:

========================  ============  =========  ==========
endpoint register or pin  path          endpoints  worst (ps)
========================  ============  =========  ==========
u_dp.u_cmac.ac_product_i  flop to flop  10         -110.9    
u_dp.u_cmac.ac_product_q  flop to flop  8          -101.6    
u_dp.u_cmac.m2_sums       flop to flop  3          -37.6     
u_dp.u_cmac.wb_doubled_i  flop to flop  8          -11.2     
u_seq.g_loop[*].count     flop to flop  2          -6.2      
========================  ============  =========  ==========

Endpoint setup slack, func mode, SS (ps):

============  =============  ==========
slack (ps)    1.1 as routed  SLVT trial
============  =============  ==========
below -125    1              0         
-125 to -100  7              5         
-100 to -75   15             3         
-75 to -50    100            4         
-50 to -25    126            5         
-25 to 0      230            14        
0 to 25       303            128       
25 to 50      299            305       
50 to 75      278            377       
75 to 100     275            363       
100 to 125    309            283       
125 to 150    103            245       
150 to 175    136            363       
175 to 200    169            237       
200 or more   5684           5703      
============  =============  ==========

Top
~~~

=====  ========  =============  =========  =======  ==========  ==========
mode   check     netlist        endpoints  failing  worst (ps)  total (ps)
=====  ========  =============  =========  =======  ==========  ==========
func   setup SS  1.1 as routed  9003       15       -30.6       -419.4    
func   setup SS  SLVT trial     9003       0        9.7         0.0       
shift  setup SS  1.1 as routed  9038       0        622.7       0.0       
func   hold FF   1.1 as routed  8907       0        14.7        0.0       
func   hold FF   SLVT trial     8907       0        12.8        0.0       
shift  hold FF   1.1 as routed  8944       0        14.7        0.0       
=====  ========  =============  =========  =======  ==========  ==========

Failing setup endpoints, func mode, 1.1 as routed:

======================================  ============  =========  ==========
endpoint register or pin                path          endpoints  worst (ps)
======================================  ============  =========  ==========
u_switch.g_egress[*].u_skid.spare_data  port to flop  14         -30.6     
u_switch.g_ingress[*].u_skid.main_data  port to flop  1          -6.8      
======================================  ============  =========  ==========

Failing setup endpoints, func mode, SLVT trial:

None.

Endpoint setup slack, func mode, SS (ps):

============  =============  ==========
slack (ps)    1.1 as routed  SLVT trial
============  =============  ==========
below -125    0              0         
-125 to -100  0              0         
-100 to -75   0              0         
-75 to -50    0              0         
-50 to -25    14             0         
-25 to 0      1              0         
0 to 25       26             21        
25 to 50      233            232       
50 to 75      391            362       
75 to 100     428            476       
100 to 125    265            264       
125 to 150    290            293       
150 to 175    180            180       
175 to 200    183            183       
200 or more   6992           6992      
============  =============  ==========

Flat cluster
------------

func mode, setup at SS:

============  =========  =======  ==========
path          endpoints  failing  worst (ps)
============  =========  =======  ==========
lane to lane  61462      3640     -126.8    
lane to top   917        0        10.1      
port to lane  32         0        136.6     
port to top   384        15       -26.4     
top to lane   1770       0        73.8      
top to port   107        0        30.0      
top to top    6491       0        23.3      
============  =========  =======  ==========

func mode, hold at FF:

============  =========  =======  ==========
path          endpoints  failing  worst (ps)
============  =========  =======  ==========
lane to lane  62797      0        8.8       
lane to top   75         0        78.3      
port to lane  32         0        42.3      
port to top   137        0        17.8      
top to lane   435        0        42.3      
top to port   107        0        48.3      
top to top    7484       0        14.7      
============  =========  =======  ==========


Causes
------

Every failing path of either level is in the functional mode; the shift
mode keeps 5.76 ns (lane) and 623 ps (top) of setup at its 10 ns clock, and
hold at FF is unchanged by the period. The failing kinds are these.

1. Carry-propagate adds in the multiply-accumulate (``u_dp.u_cmac``). The
   ALU's add and subtract into ``m2_sums`` (17 bits, -126.8 ps), the
   product's final add from the carry-save rows into ``ac_product_i/q`` (33
   bits, -122.2 ps), the accumulate loop into ``g_acc[*].value_i`` and
   ``ac_base_i`` (-28.7 ps, the accumulator adder's 33-bit low add) and the
   rounding path into ``wb_doubled_i/q`` (-77.7 ps, through the same adder)
   are each a ripple of full adders. Synthesis maps an RTL ``+`` to one
   ``FAx1`` a bit, about 28 ps each at SS, so the 33-bit product add alone
   is 33 carries and 850 ps from clock to D. SLVT shortens each stage but
   leaves the product add at -110.9 ps: only a shorter carry chain closes
   it.
2. Stream buffer writes (``u_dp.u_sport``): write data, chip enables and
   addresses of the four 128 x 64 banks (-88.4 ps) and the output queue's
   head (-82.6 ps). These are logic depth and the wire to the banks' west
   pins, and the SLVT trial closes them all (+8.0 ps worst).
3. The sequencer's loop counters (``u_seq.g_loop[*].count``, -81.5 ps), a
   decrement and compare behind the operation decode, and the microcode
   address into the upper bank (``u_ucode.u_bank_hi/addr_in``, -22.0 ps)
   through the bank select. The SLVT trial leaves -6.2 ps on two counters
   and +21.0 ps on the address.
4. The register file's read into the issue stage (``u_dp.u_rf``) is not
   failing: +10.4 ps at 0.833 ns.
5. In the top, only the egress skid buffers behind ``m_axis0_tready``
   (14 endpoints, -30.6 ps) and one ingress skid (-6.8 ps) fail. The ready
   input arrives 450 ps after the mean clock, its enable fans out to the
   34 data bits of the skid's spare register through three buffers, and
   those registers at the east end are clocked 50 ps before the mean. The
   switch hops themselves (top to top) keep +23.3 ps, and the west-to-east
   pass-through keeps its four register stages, so no hop is failing.

Flat timing agrees with each level alone: the worst path is the lane's
(-126.8 ps), and the paths between the levels keep +10.1 ps (lane to top)
and +73.8 ps (top to lane). Hold at FF is +6.8 ps in the lane and +14.7 ps
in the top before any SLVT; the trial's cells change it by less than 2 ps
(+8.5 and +12.8 ps), because the failing setup paths are long and the
worst hold paths (scan hops and the stream inputs) share none of their
cells.

The plan that follows from these is in the section "1.2 GHz grade" of the
design plan.
