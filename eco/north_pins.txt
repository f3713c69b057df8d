# ==============================================================================
# north_pins.txt   Result stream pin order on the north edge
# ==============================================================================
# The order rests on an assumption, because the host interface block's pin
# order is not yet issued: its AXI4-Stream sink lists tvalid, tready, tdata[0]
# to tdata[31] and tlast from west to east along its south edge. The pins below
# follow that order from west to east, so the control pins stay together at
# the west end.
#
# The pins are Metal2 shapes on the north die edge, centered on the Metal2
# tracks 4.80 um apart (ten tracks), from x = 864.00 um (res_tvalid) to
# x = 1027.20 um (res_tlast). That span lies in the west half of the edge
# (center 1051.44 um) and over the clear north end of the central gap
# (800.32 to 1302.56 um), whose blockage keeps the wires' way south free of
# logic.
layer  Metal2
first  864.00
pitch  4.80

res_tvalid
res_tready
res_tdata[0]
res_tdata[1]
res_tdata[2]
res_tdata[3]
res_tdata[4]
res_tdata[5]
res_tdata[6]
res_tdata[7]
res_tdata[8]
res_tdata[9]
res_tdata[10]
res_tdata[11]
res_tdata[12]
res_tdata[13]
res_tdata[14]
res_tdata[15]
res_tdata[16]
res_tdata[17]
res_tdata[18]
res_tdata[19]
res_tdata[20]
res_tdata[21]
res_tdata[22]
res_tdata[23]
res_tdata[24]
res_tdata[25]
res_tdata[26]
res_tdata[27]
res_tdata[28]
res_tdata[29]
res_tdata[30]
res_tdata[31]
res_tlast
