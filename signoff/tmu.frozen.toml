# Frozen table of the 1.1 ECO, written by flow/eco_frozen.py from the ECO stage's
# cell list. Generated: run make eco-frozen after the ECO changes.
[frozen]
start = "build/tmu/start/tmu.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "_47807_",  # removed, INVx1_ASAP7_75t_R
    "_47808_",  # removed, OR4x1_ASAP7_75t_R
    "_47809_",  # removed, NOR2x1_ASAP7_75t_R
    "_47820_",  # removed, AO21x2_ASAP7_75t_R
    "_47821_",  # removed, INVx1_ASAP7_75t_R
    "_47822_",  # removed, INVx1_ASAP7_75t_R
    "_47825_",  # removed, AO32x1_ASAP7_75t_R
    "_47827_",  # removed, AO32x1_ASAP7_75t_R
    "_47829_",  # removed, AO32x1_ASAP7_75t_R
    "_47831_",  # removed, AO32x1_ASAP7_75t_R
    "_47838_",  # removed, AND5x1_ASAP7_75t_R
    "_47839_",  # removed, AND4x1_ASAP7_75t_R
    "_47840_",  # removed, AND2x2_ASAP7_75t_R
    "_47842_",  # removed, AO332x1_ASAP7_75t_R
    "_47844_",  # removed, AO332x1_ASAP7_75t_R
    "_47846_",  # removed, AO32x1_ASAP7_75t_R
    "_47848_",  # removed, AO32x1_ASAP7_75t_R
    "_47851_",  # removed, AO332x1_ASAP7_75t_R
    "_47854_",  # removed, AO32x1_ASAP7_75t_R
    "_47855_",  # removed, NAND2x1_ASAP7_75t_R
    "_47856_",  # removed, OAI21x1_ASAP7_75t_R
    "_47857_",  # removed, NOR2x1_ASAP7_75t_R
    "_47858_",  # removed, OAI21x1_ASAP7_75t_R
    "_47859_",  # removed, NOR2x1_ASAP7_75t_R
    "_47860_",  # removed, OAI21x1_ASAP7_75t_R
    "_47861_",  # removed, NOR2x1_ASAP7_75t_R
    "_47862_",  # removed, OAI21x1_ASAP7_75t_R
    "_47863_",  # removed, NOR2x1_ASAP7_75t_R
    "_47864_",  # removed, OAI21x1_ASAP7_75t_R
    "_47865_",  # removed, OAI21x1_ASAP7_75t_R
    "_47866_",  # removed, NOR2x1_ASAP7_75t_R
    "_47867_",  # removed, NOR2x1_ASAP7_75t_R
    "_47868_",  # removed, OAI21x1_ASAP7_75t_R
    "_47869_",  # removed, NOR2x1_ASAP7_75t_R
    "_47870_",  # removed, NOR2x1_ASAP7_75t_R
    "_47871_",  # removed, NOR2x1_ASAP7_75t_R
    "_47872_",  # removed, OAI21x1_ASAP7_75t_R
    "_47873_",  # removed, NOR2x1_ASAP7_75t_R
    "_47874_",  # removed, OAI21x1_ASAP7_75t_R
    "_47875_",  # removed, NOR2x1_ASAP7_75t_R
    "_47876_",  # removed, OAI21x1_ASAP7_75t_R
    "_47877_",  # removed, NOR2x1_ASAP7_75t_R
    "_47888_",  # removed, OR2x2_ASAP7_75t_SL
    "_47889_",  # removed, INVx1_ASAP7_75t_L
    "_47890_",  # removed, OAI22x1_ASAP7_75t_R
    "_47892_",  # removed, AO32x1_ASAP7_75t_R
    "_47894_",  # removed, AO32x1_ASAP7_75t_R
    "_47896_",  # removed, AO32x1_ASAP7_75t_R
    "_47897_",  # removed, AND2x2_ASAP7_75t_R
    "_47898_",  # removed, AND2x2_ASAP7_75t_R
    "_47899_",  # removed, AND2x2_ASAP7_75t_R
    "_47900_",  # removed, AND2x2_ASAP7_75t_R
    "_47902_",  # removed, AO32x1_ASAP7_75t_R
    "_47904_",  # removed, AO32x1_ASAP7_75t_R
    "_53783_",  # removed, INVx1_ASAP7_75t_R
    "_53791_",  # removed, AND2x2_ASAP7_75t_R
    "_53792_",  # removed, AND3x1_ASAP7_75t_R
    "_53795_",  # removed, AND4x1_ASAP7_75t_R
    "_53796_",  # removed, INVx1_ASAP7_75t_R
    "_53797_",  # removed, OA211x2_ASAP7_75t_R
    "_53798_",  # removed, OR2x2_ASAP7_75t_R
    "_53799_",  # removed, NOR2x1_ASAP7_75t_R
    "_53800_",  # removed, OA21x2_ASAP7_75t_R
    "_53801_",  # removed, INVx1_ASAP7_75t_R
    "_53802_",  # removed, AO32x1_ASAP7_75t_R
    "_53803_",  # removed, AO331x1_ASAP7_75t_R
    "_53821_",  # removed, INVx1_ASAP7_75t_R
    "_53822_",  # removed, AO32x1_ASAP7_75t_R
    "_53824_",  # removed, AO32x1_ASAP7_75t_R
    "_53825_",  # removed, AND3x1_ASAP7_75t_R
    "_53826_",  # removed, INVx1_ASAP7_75t_R
    "_53828_",  # removed, AO332x1_ASAP7_75t_R
    "_53829_",  # removed, INVx1_ASAP7_75t_R
    "_53830_",  # removed, AND2x2_ASAP7_75t_R
    "_53831_",  # removed, OR3x1_ASAP7_75t_R
    "_53832_",  # removed, AO21x1_ASAP7_75t_R
    "_53833_",  # removed, OAI22x1_ASAP7_75t_R
    "_53865_",  # removed, INVx1_ASAP7_75t_R
    "_55205_",  # removed, AO32x1_ASAP7_75t_R
    "_55208_",  # removed, NOR2x1_ASAP7_75t_R
    "_55210_",  # removed, OA331x1_ASAP7_75t_R
    "_55213_",  # removed, AO32x1_ASAP7_75t_SL
    "_55214_",  # removed, OA331x1_ASAP7_75t_R
    "_55215_",  # removed, AO32x1_ASAP7_75t_L
    "_55370_",  # removed, AO32x1_ASAP7_75t_R
    "_55372_",  # removed, AO32x1_ASAP7_75t_R
    "load_slew24408",  # removed, BUFx2_ASAP7_75t_R
    "load_slew24409",  # removed, BUFx3_ASAP7_75t_R
    "load_slew27129",  # removed, BUFx2_ASAP7_75t_R
    "load_slew27130",  # removed, BUFx2_ASAP7_75t_R
    "load_slew28002",  # removed, BUFx2_ASAP7_75t_R
    "load_slew28003",  # removed, BUFx2_ASAP7_75t_R
    "load_slew28982",  # removed, BUFx2_ASAP7_75t_R
    "load_slew29296",  # removed, BUFx3_ASAP7_75t_R
    "load_slew29881",  # removed, BUFx3_ASAP7_75t_R
    "load_slew29983",  # removed, BUFx2_ASAP7_75t_R
    "load_slew30167",  # removed, BUFx3_ASAP7_75t_SL
    "load_slew30235",  # removed, BUFx2_ASAP7_75t_R
    "load_slew30345",  # removed, BUFx2_ASAP7_75t_R
    "load_slew30387",  # removed, BUFx3_ASAP7_75t_SL
    "load_slew30388",  # removed, BUFx3_ASAP7_75t_SL
    "rebuffer4383",  # removed, BUFx2_ASAP7_75t_R
    "rebuffer5398",  # removed, BUFx3_ASAP7_75t_R
    "rebuffer6996",  # removed, BUFx2_ASAP7_75t_R
    "rebuffer7060",  # removed, BUFx2_ASAP7_75t_L
    "u_ring_node.handshake*0*$_DFFE_PP_",  # removed, SDFHx1_ASAP7_75t_L
    "u_ring_node.handshake*1*$_DFFE_PP_",  # removed, SDFHx1_ASAP7_75t_L
    "u_register_bridge.refused$_DFFE_PP_",  # added register, SDFHx1_ASAP7_75t_L
    "u_register_bridge.running$_DFF_P_",  # added register, SDFHx1_ASAP7_75t_L
    "u_ring_node.u_running_sync.first_stage$_DFF_P_",  # added register, SDFHx1_ASAP7_75t_L
    "u_ring_node.u_running_sync.second_stage$_DFF_P_",  # added register, SDFHx1_ASAP7_75t_L
]
reason = "the ECO of the top's register node and bridge removes 107 cells, the registers of the old handshake and the gates that only the old logic used, and adds 4 registers, each a new sink of the clock tree"
