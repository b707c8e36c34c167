.. Written by scripts/sram_power.py (make power-count) for dsync_power.toml.

SRAM power per access
=====================

The bench's workload run of eco/power.json lasted 1466.797 us of simulated time (+test=workload +period_ns=8.7, Verilator 5.046 2026-02-28 rev conda-forge build 0) and ended with BENCH PASS. Energies are those of the kit's Liberty at typ_1p20V_25C, where every clock-pin table is scalar, so no slew or load is picked.

Enabled clock edges
-------------------

===============  =====  =====  ======  ===========  =====
Instance         Clock  State   Edges  pJ per edge     mW
===============  =====  =====  ======  ===========  =====
es_bank0.macro   A_CLK  write    6559        23.47  0.105
es_bank0.macro   B_CLK  read    42223        19.57  0.563
es_bank1.macro   A_CLK  write    6490        23.47  0.104
es_bank1.macro   B_CLK  read    43045        19.57  0.574
es_bank2.macro   A_CLK  write    6450        23.47  0.103
es_bank2.macro   B_CLK  read    42385        19.57  0.565
es_bank3.macro   A_CLK  write    6411        23.47  0.103
es_bank3.macro   B_CLK  read    41563        19.57  0.554
loop_ram.macro   A_CLK  read      587        49.63  0.020
loop_ram.macro   A_CLK  write    1053        63.44  0.046
nco_freq.macro   A_CLK  read   103052        26.01  1.827
nco_freq.macro   B_CLK  write     843        33.45  0.019
nco_state.macro  A_CLK  read   103052        26.01  1.827
nco_state.macro  B_CLK  write  101005        33.45  2.303
wptr_ram.macro   A_CLK  read    24240        14.19  0.235
wptr_ram.macro   A_CLK  write   23937        18.46  0.301
wptr_ram.macro   B_CLK  read   103052        14.19  0.997
===============  =====  =====  ======  ===========  =====

Ports
-----

Duty is the fraction of the run for which MEN, WEN and REN are high. The timer's way weighs every energy by its when condition, with the pins taken as independent.

===============  ====  ======  =======  =================  ========  =======  ==============
Instance         Port   Edges  Enabled  Duty MEN WEN REN   Clock mW  Pins mW  Timer's way mW
===============  ====  ======  =======  =================  ========  =======  ==============
es_bank0.macro   A     168597     6559  0.039 0.039 0.000     0.105    0.011           0.018
es_bank0.macro   B     168597    42223  0.250 0.000 0.250     0.563    0.002           0.150
es_bank1.macro   A     168597     6490  0.038 0.038 0.000     0.104    0.011           0.017
es_bank1.macro   B     168597    43045  0.255 0.000 0.255     0.574    0.002           0.156
es_bank2.macro   A     168597     6450  0.038 0.038 0.000     0.103    0.011           0.017
es_bank2.macro   B     168597    42385  0.251 0.000 0.251     0.565    0.002           0.151
es_bank3.macro   A     168597     6411  0.038 0.038 0.000     0.103    0.011           0.017
es_bank3.macro   B     168597    41563  0.247 0.000 0.247     0.554    0.003           0.146
loop_ram.macro   A     168597     1640  0.010 0.006 0.003     0.065    0.002           0.003
nco_freq.macro   A     168597   103052  0.611 0.000 0.611     1.827    0.002           1.127
nco_freq.macro   B     168597      843  0.005 0.005 0.000     0.019    0.000           0.001
nco_state.macro  A     168597   103052  0.611 0.000 0.611     1.827    0.002           1.127
nco_state.macro  B     168597   101005  0.599 0.599 0.000     2.303    0.045           1.439
wptr_ram.macro   A     168597    48177  0.286 0.142 0.144     0.536    0.004           0.158
wptr_ram.macro   B     168597   103052  0.611 0.000 0.611     0.997    0.002           0.619
===============  ====  ======  =======  =================  ========  =======  ==============

Instances
---------

Counted is clock pins, other input pins, leakage from the Liberty and the output nets' switching from sign-off's table.

===============  ==========  ==============  ===========  ==================
Instance         Counted mW  Timer's way mW  Sign-off mW  Counted / sign-off
===============  ==========  ==============  ===========  ==================
es_bank0.macro        0.684           0.170        0.170                4.03
es_bank1.macro        0.693           0.175        0.175                3.97
es_bank2.macro        0.684           0.170        0.170                4.02
es_bank3.macro        0.672           0.165        0.165                4.08
loop_ram.macro        0.067           0.003        0.003               22.44
nco_freq.macro        1.849           1.128        1.128                1.64
nco_state.macro       4.180           2.568        2.568                1.63
wptr_ram.macro        1.540           0.779        0.779                1.98
all SRAMs            10.369           5.157        5.157                2.01
===============  ==========  ==============  ===========  ==================

Totals
------

==================================  ======
Figure                                  mW
==================================  ======
sign-off's total                    12.939
sign-off's macros                    5.157
standard cells (total less macros)   7.782
SRAMs counted per access            10.369
own total                           18.151
goal                                23.000
==================================  ======

Sign-off's groups
-----------------

=============  ======
Group              mW
=============  ======
internal        9.943
switching       2.989
leakage         0.007
clock           3.570
sequential      2.745
combinational   1.467
macro           5.157
total          12.939
=============  ======

Sign-off's cells by unit
------------------------

=============================================  =====  ======
Unit                                           Cells      mW
=============================================  =====  ======
clock tree (buffers, gates, muxes)              1352   3.440
nco_state.macro                                    1   2.568
u_out_calendar                                   779   1.845
nco_freq.macro                                     1   1.128
repair buffers                                  3429   0.900
wptr_ram.macro                                     1   0.779
synthesized cells without a hierarchical name   8909   0.450
u_in_port                                       2619   0.403
es_bank1.macro                                     1   0.175
u_loop_filter                                    274   0.172
es_bank2.macro                                     1   0.170
es_bank0.macro                                     1   0.170
es_bank3.macro                                     1   0.165
u_fill_monitor                                   316   0.157
other                                            302   0.154
u_es_writer                                      104   0.145
hold buffers                                     463   0.070
port buffers                                      53   0.024
u_core_reset                                       3   0.010
u_core_line_reset_sync                             2   0.010
loop_ram.macro                                     1   0.003
u_line_reset_sync                                  4   0.002
u_line_core_reset_sync                             4   0.002
tie cells of the SRAM wrappers                  1399   0.000
fill, tap and antenna cells                    21580   0.000
all                                            41600  12.939
=============================================  =====  ======
