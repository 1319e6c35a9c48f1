cell report
level chain_group
database hand-written
instances 1561
== masters
master type area_um2 count hold_count eco_count
BUFx2_ASAP7_75t_R CORE 0.072900 140 60 40
DECAPx10_ASAP7_75t_SL CORE_SPACER 0.320760 300 0 0
FILLER_ASAP7_75t_SL CORE_SPACER 0.029160 400 0 0
HB1xp67_ASAP7_75t_R CORE 0.058320 20 5 2
NAND2xp5_ASAP7_75t_SL CORE 0.087480 150 0 0
SDFHx1_ASAP7_75t_R CORE 0.320760 300 0 0
TAPCELL_ASAP7_75t_R CORE_WELLTAP 0.029160 50 0 0
XOR2xp5_ASAP7_75t_L CORE 0.116640 200 0 0
fakeram_256x128 BLOCK 1404.480000 1 0 0
== end of report
