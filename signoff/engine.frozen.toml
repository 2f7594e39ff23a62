# Frozen table of the 1.1 ECO, written by flow/eco_frozen.py from the ECO stage's
# cell list. Generated: run make eco-frozen after the ECO changes.
[frozen]
start = "build/engine/start/engine.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
    "_30097_",  # removed, INVx1_ASAP7_75t_R
    "_30099_",  # removed, INVx1_ASAP7_75t_R
    "_30100_",  # removed, AND4x2_ASAP7_75t_R
    "_30101_",  # removed, INVx1_ASAP7_75t_R
    "_30102_",  # removed, AO21x1_ASAP7_75t_L
    "_30103_",  # removed, AND3x2_ASAP7_75t_L
    "_30104_",  # removed, INVx2_ASAP7_75t_R
    "_30114_",  # removed, AND4x2_ASAP7_75t_R
    "_30115_",  # removed, AND2x2_ASAP7_75t_R
    "_30119_",  # removed, AO32x1_ASAP7_75t_R
    "_30123_",  # removed, AO331x1_ASAP7_75t_R
    "_30127_",  # removed, AO331x1_ASAP7_75t_R
    "_30128_",  # removed, AO21x1_ASAP7_75t_R
    "_30130_",  # removed, AND2x4_ASAP7_75t_R
    "_30131_",  # removed, AO32x1_ASAP7_75t_R
    "_30133_",  # removed, INVx1_ASAP7_75t_R
    "_30135_",  # removed, NAND2x1_ASAP7_75t_R
    "_30136_",  # removed, AND3x1_ASAP7_75t_R
    "_30137_",  # removed, OA331x1_ASAP7_75t_R
    "_30138_",  # removed, OR3x1_ASAP7_75t_R
    "_30139_",  # removed, AO21x1_ASAP7_75t_R
    "_30140_",  # removed, AO21x1_ASAP7_75t_R
    "_30147_",  # removed, AO221x1_ASAP7_75t_R
    "_30148_",  # removed, AO21x1_ASAP7_75t_R
    "_30152_",  # removed, AO221x1_ASAP7_75t_R
    "_30156_",  # removed, AO221x1_ASAP7_75t_R
    "_30160_",  # removed, AO221x1_ASAP7_75t_R
    "_30164_",  # removed, AO221x1_ASAP7_75t_R
    "_30168_",  # removed, AO221x1_ASAP7_75t_R
    "_30169_",  # removed, OA33x2_ASAP7_75t_R
    "_30170_",  # removed, INVx1_ASAP7_75t_R
    "_30171_",  # removed, OA33x2_ASAP7_75t_R
    "_30172_",  # removed, INVx1_ASAP7_75t_R
    "_30173_",  # removed, OA33x2_ASAP7_75t_R
    "_30174_",  # removed, INVx1_ASAP7_75t_R
    "_30175_",  # removed, OA33x2_ASAP7_75t_R
    "_30176_",  # removed, INVx1_ASAP7_75t_R
    "_30177_",  # removed, OA33x2_ASAP7_75t_R
    "_30178_",  # removed, INVx1_ASAP7_75t_R
    "_30179_",  # removed, INVx1_ASAP7_75t_R
    "_30180_",  # removed, INVx1_ASAP7_75t_R
    "_30181_",  # removed, AO32x1_ASAP7_75t_R
    "_30184_",  # removed, AO32x1_ASAP7_75t_R
    "_30187_",  # removed, AO32x1_ASAP7_75t_R
    "_30190_",  # removed, AO32x1_ASAP7_75t_R
    "_30193_",  # removed, AO32x1_ASAP7_75t_R
    "_30196_",  # removed, AO32x1_ASAP7_75t_R
    "_30199_",  # removed, AO32x1_ASAP7_75t_R
    "_30202_",  # removed, AO32x1_ASAP7_75t_R
    "_30205_",  # removed, AO32x1_ASAP7_75t_R
    "_30208_",  # removed, AO32x1_ASAP7_75t_R
    "_30211_",  # removed, AO32x1_ASAP7_75t_R
    "_30214_",  # removed, AO32x1_ASAP7_75t_R
    "_30217_",  # removed, AO32x1_ASAP7_75t_R
    "_30220_",  # removed, AO32x1_ASAP7_75t_R
    "_30223_",  # removed, AO32x1_ASAP7_75t_R
    "_30226_",  # removed, AO32x1_ASAP7_75t_R
    "_30229_",  # removed, AO32x1_ASAP7_75t_R
    "_30232_",  # removed, AO32x1_ASAP7_75t_R
    "_30235_",  # removed, AO32x1_ASAP7_75t_R
    "_30248_",  # removed, AND2x2_ASAP7_75t_R
    "_30268_",  # removed, AO21x1_ASAP7_75t_R
    "_30269_",  # removed, OA21x2_ASAP7_75t_R
    "_30270_",  # removed, AO21x1_ASAP7_75t_R
    "_30271_",  # removed, OA21x2_ASAP7_75t_R
    "_30272_",  # removed, AO21x1_ASAP7_75t_R
    "_30273_",  # removed, OA21x2_ASAP7_75t_R
    "_30274_",  # removed, AO21x1_ASAP7_75t_R
    "_30275_",  # removed, OA21x2_ASAP7_75t_R
    "_30276_",  # removed, AO21x1_ASAP7_75t_R
    "_30277_",  # removed, OA21x2_ASAP7_75t_R
    "_30278_",  # removed, AO21x1_ASAP7_75t_R
    "_30279_",  # removed, OA21x2_ASAP7_75t_R
    "_30280_",  # removed, AO21x1_ASAP7_75t_R
    "_30281_",  # removed, AO221x1_ASAP7_75t_R
    "_30282_",  # removed, AO21x1_ASAP7_75t_R
    "_30283_",  # removed, OA21x2_ASAP7_75t_R
    "_30285_",  # removed, AO21x1_ASAP7_75t_R
    "_30286_",  # removed, OA21x2_ASAP7_75t_R
    "_30287_",  # removed, AO21x1_ASAP7_75t_R
    "_30288_",  # removed, OA21x2_ASAP7_75t_R
    "_30289_",  # removed, AO21x1_ASAP7_75t_R
    "_30290_",  # removed, OA21x2_ASAP7_75t_R
    "_30291_",  # removed, OA332x1_ASAP7_75t_R
    "_30292_",  # removed, OA331x1_ASAP7_75t_R
    "_30315_",  # removed, OA332x1_ASAP7_75t_R
    "_30316_",  # removed, OA33x2_ASAP7_75t_R
    "_30317_",  # removed, OA211x2_ASAP7_75t_R
    "_30318_",  # removed, OA332x1_ASAP7_75t_R
    "_30319_",  # removed, OA211x2_ASAP7_75t_R
    "_30320_",  # removed, OA332x1_ASAP7_75t_R
    "_30321_",  # removed, OA332x1_ASAP7_75t_R
    "_30322_",  # removed, AO331x1_ASAP7_75t_R
    "_30331_",  # removed, OA332x1_ASAP7_75t_R
    "_30332_",  # removed, OA33x2_ASAP7_75t_R
    "_30333_",  # removed, OA211x2_ASAP7_75t_R
    "_30334_",  # removed, OA332x1_ASAP7_75t_R
    "_30335_",  # removed, OA211x2_ASAP7_75t_R
    "_30336_",  # removed, OA332x1_ASAP7_75t_R
    "_30337_",  # removed, OA332x1_ASAP7_75t_R
    "_30339_",  # removed, AO331x1_ASAP7_75t_R
    "_30350_",  # removed, AND4x1_ASAP7_75t_R
    "_30352_",  # removed, OA332x1_ASAP7_75t_R
    "_30353_",  # removed, OA33x2_ASAP7_75t_R
    "_30354_",  # removed, OA211x2_ASAP7_75t_R
    "_30355_",  # removed, OA332x1_ASAP7_75t_R
    "_30356_",  # removed, OA211x2_ASAP7_75t_R
    "_30357_",  # removed, OA332x1_ASAP7_75t_R
    "_30358_",  # removed, OA332x1_ASAP7_75t_R
    "_30359_",  # removed, AO331x1_ASAP7_75t_R
    "_30368_",  # removed, OA332x1_ASAP7_75t_R
    "_30369_",  # removed, OA33x2_ASAP7_75t_R
    "_30370_",  # removed, OA211x2_ASAP7_75t_R
    "_30371_",  # removed, OA332x1_ASAP7_75t_R
    "_30372_",  # removed, OA211x2_ASAP7_75t_R
    "_30373_",  # removed, OA332x1_ASAP7_75t_R
    "_30374_",  # removed, OA332x1_ASAP7_75t_R
    "_30375_",  # removed, AO331x1_ASAP7_75t_R
    "_30384_",  # removed, AND5x1_ASAP7_75t_L
    "_30385_",  # removed, NAND2x1_ASAP7_75t_R
    "_30386_",  # removed, OA332x1_ASAP7_75t_R
    "_30387_",  # removed, OA33x2_ASAP7_75t_R
    "_30388_",  # removed, OA211x2_ASAP7_75t_R
    "_30389_",  # removed, OA332x1_ASAP7_75t_R
    "_30390_",  # removed, OA211x2_ASAP7_75t_R
    "_30391_",  # removed, OA332x1_ASAP7_75t_R
    "_30392_",  # removed, OA22x2_ASAP7_75t_R
    "_30393_",  # removed, OA211x2_ASAP7_75t_R
    "_30394_",  # removed, AOI211x1_ASAP7_75t_R
    "_30396_",  # removed, OA332x1_ASAP7_75t_R
    "_30397_",  # removed, OA33x2_ASAP7_75t_R
    "_30398_",  # removed, OA211x2_ASAP7_75t_R
    "_30399_",  # removed, OA332x1_ASAP7_75t_R
    "_30400_",  # removed, OA211x2_ASAP7_75t_R
    "_30401_",  # removed, OA332x1_ASAP7_75t_R
    "_30402_",  # removed, OA33x2_ASAP7_75t_R
    "_30403_",  # removed, OA211x2_ASAP7_75t_R
    "_30404_",  # removed, NAND2x1_ASAP7_75t_R
    "_30405_",  # removed, AO21x1_ASAP7_75t_R
    "_30406_",  # removed, OA332x1_ASAP7_75t_R
    "_30407_",  # removed, OA33x2_ASAP7_75t_R
    "_30408_",  # removed, OA211x2_ASAP7_75t_R
    "_30409_",  # removed, OA332x1_ASAP7_75t_R
    "_30410_",  # removed, OA211x2_ASAP7_75t_R
    "_30411_",  # removed, OA332x1_ASAP7_75t_R
    "_30412_",  # removed, OA22x2_ASAP7_75t_R
    "_30413_",  # removed, OA211x2_ASAP7_75t_R
    "_30415_",  # removed, AOI211x1_ASAP7_75t_R
    "_30416_",  # removed, OA332x1_ASAP7_75t_R
    "_30417_",  # removed, OA33x2_ASAP7_75t_R
    "_30418_",  # removed, OA211x2_ASAP7_75t_R
    "_30419_",  # removed, OA332x1_ASAP7_75t_R
    "_30420_",  # removed, OA211x2_ASAP7_75t_R
    "_30421_",  # removed, OA332x1_ASAP7_75t_R
    "_30422_",  # removed, OA22x2_ASAP7_75t_R
    "_30423_",  # removed, OA211x2_ASAP7_75t_R
    "_30424_",  # removed, AOI211x1_ASAP7_75t_R
    "_30425_",  # removed, OA332x1_ASAP7_75t_R
    "_30426_",  # removed, OA33x2_ASAP7_75t_R
    "_30427_",  # removed, OA211x2_ASAP7_75t_R
    "_30428_",  # removed, OA332x1_ASAP7_75t_R
    "_30429_",  # removed, OA211x2_ASAP7_75t_R
    "_30430_",  # removed, OA332x1_ASAP7_75t_R
    "_30431_",  # removed, OA22x2_ASAP7_75t_R
    "_30432_",  # removed, OA211x2_ASAP7_75t_R
    "_30433_",  # removed, AOI211x1_ASAP7_75t_R
    "_30434_",  # removed, OA332x1_ASAP7_75t_R
    "_30435_",  # removed, OA33x2_ASAP7_75t_R
    "_30436_",  # removed, OA211x2_ASAP7_75t_R
    "_30437_",  # removed, OA332x1_ASAP7_75t_R
    "_30438_",  # removed, OA211x2_ASAP7_75t_R
    "_30439_",  # removed, OA332x1_ASAP7_75t_R
    "_30440_",  # removed, OA22x2_ASAP7_75t_R
    "_30441_",  # removed, OA211x2_ASAP7_75t_R
    "_30442_",  # removed, AOI211x1_ASAP7_75t_R
    "_30443_",  # removed, OR5x1_ASAP7_75t_R
    "_30444_",  # removed, OR2x2_ASAP7_75t_L
    "_30446_",  # removed, AO332x1_ASAP7_75t_L
    "_30447_",  # removed, OR3x1_ASAP7_75t_R
    "_30448_",  # removed, AND2x2_ASAP7_75t_R
    "_30449_",  # removed, INVx3_ASAP7_75t_R
    "_30450_",  # removed, AO32x1_ASAP7_75t_R
    "_30451_",  # removed, AO21x1_ASAP7_75t_R
    "_30452_",  # removed, AO221x1_ASAP7_75t_R
    "_30453_",  # removed, AO21x1_ASAP7_75t_R
    "_30454_",  # removed, OA21x2_ASAP7_75t_R
    "_30455_",  # removed, AO21x1_ASAP7_75t_R
    "_30456_",  # removed, OA21x2_ASAP7_75t_R
    "_30457_",  # removed, AO21x1_ASAP7_75t_R
    "_30458_",  # removed, OA21x2_ASAP7_75t_R
    "_30459_",  # removed, AO21x1_ASAP7_75t_R
    "_30460_",  # removed, OA21x2_ASAP7_75t_R
    "_30461_",  # removed, OA332x1_ASAP7_75t_R
    "_30462_",  # removed, AO21x1_ASAP7_75t_R
    "_30463_",  # removed, AO21x1_ASAP7_75t_R
    "_30464_",  # removed, OA21x2_ASAP7_75t_R
    "_30465_",  # removed, OA332x1_ASAP7_75t_R
    "_30466_",  # removed, AO221x1_ASAP7_75t_R
    "_30467_",  # removed, AO21x1_ASAP7_75t_R
    "_30468_",  # removed, AO21x1_ASAP7_75t_R
    "_30469_",  # removed, OA21x2_ASAP7_75t_R
    "_30470_",  # removed, AO21x1_ASAP7_75t_R
    "_30471_",  # removed, OA21x2_ASAP7_75t_R
    "_30472_",  # removed, AO21x1_ASAP7_75t_R
    "_30473_",  # removed, OA21x2_ASAP7_75t_R
    "_30474_",  # removed, OR2x2_ASAP7_75t_R
    "_30475_",  # removed, AO32x1_ASAP7_75t_L
    "_30476_",  # removed, AO21x1_ASAP7_75t_R
    "_30477_",  # removed, OA21x2_ASAP7_75t_R
    "_30478_",  # removed, AO21x1_ASAP7_75t_R
    "_30479_",  # removed, OA21x2_ASAP7_75t_R
    "_30480_",  # removed, AO21x1_ASAP7_75t_R
    "_30481_",  # removed, OA21x2_ASAP7_75t_R
    "_30482_",  # removed, AO21x1_ASAP7_75t_R
    "_30483_",  # removed, OA21x2_ASAP7_75t_R
    "_30484_",  # removed, AO21x1_ASAP7_75t_R
    "_30485_",  # removed, OA21x2_ASAP7_75t_R
    "_30486_",  # removed, AO21x1_ASAP7_75t_R
    "_30487_",  # removed, OA21x2_ASAP7_75t_R
    "_30488_",  # removed, OA22x2_ASAP7_75t_R
    "_30489_",  # removed, AO21x1_ASAP7_75t_R
    "_30490_",  # removed, OA21x2_ASAP7_75t_R
    "_30491_",  # removed, AO21x1_ASAP7_75t_R
    "_30492_",  # removed, OA21x2_ASAP7_75t_R
    "_30493_",  # removed, AO21x1_ASAP7_75t_R
    "_30494_",  # removed, OA21x2_ASAP7_75t_R
    "_30495_",  # removed, AO21x1_ASAP7_75t_R
    "_30496_",  # removed, OA21x2_ASAP7_75t_R
    "_30497_",  # removed, AO21x1_ASAP7_75t_R
    "_30498_",  # removed, OA21x2_ASAP7_75t_R
    "_30499_",  # removed, AO21x1_ASAP7_75t_R
    "_30500_",  # removed, OA21x2_ASAP7_75t_R
    "_30501_",  # removed, OA22x2_ASAP7_75t_R
    "_30502_",  # removed, AO32x1_ASAP7_75t_L
    "_30503_",  # removed, AO21x1_ASAP7_75t_R
    "_30504_",  # removed, OA21x2_ASAP7_75t_R
    "_30505_",  # removed, AO21x1_ASAP7_75t_R
    "_30506_",  # removed, OA21x2_ASAP7_75t_R
    "_30507_",  # removed, AO21x1_ASAP7_75t_R
    "_30508_",  # removed, OA21x2_ASAP7_75t_R
    "_30509_",  # removed, AO21x1_ASAP7_75t_R
    "_30510_",  # removed, AO21x1_ASAP7_75t_R
    "_30511_",  # removed, AO221x1_ASAP7_75t_R
    "_30512_",  # removed, OA331x1_ASAP7_75t_R
    "_30513_",  # removed, AO21x1_ASAP7_75t_R
    "_30514_",  # removed, OA21x2_ASAP7_75t_R
    "_30515_",  # removed, AO21x1_ASAP7_75t_R
    "_30516_",  # removed, OA21x2_ASAP7_75t_R
    "_30517_",  # removed, AO21x1_ASAP7_75t_R
    "_30518_",  # removed, OA21x2_ASAP7_75t_R
    "_30519_",  # removed, AO21x1_ASAP7_75t_R
    "_30520_",  # removed, OA21x2_ASAP7_75t_R
    "_30521_",  # removed, AO21x1_ASAP7_75t_R
    "_30522_",  # removed, OA21x2_ASAP7_75t_R
    "_30523_",  # removed, AO21x1_ASAP7_75t_R
    "_30524_",  # removed, OA21x2_ASAP7_75t_R
    "_30525_",  # removed, OA22x2_ASAP7_75t_R
    "_30526_",  # removed, OA332x1_ASAP7_75t_R
    "_30527_",  # removed, AO21x1_ASAP7_75t_R
    "_30528_",  # removed, OA21x2_ASAP7_75t_R
    "_30529_",  # removed, AO21x1_ASAP7_75t_R
    "_30530_",  # removed, OA21x2_ASAP7_75t_R
    "_30531_",  # removed, AO21x1_ASAP7_75t_R
    "_30532_",  # removed, OA21x2_ASAP7_75t_R
    "_30533_",  # removed, AO21x1_ASAP7_75t_R
    "_30534_",  # removed, OA21x2_ASAP7_75t_R
    "_30535_",  # removed, AO21x1_ASAP7_75t_R
    "_30536_",  # removed, OA21x2_ASAP7_75t_R
    "_30537_",  # removed, AO21x1_ASAP7_75t_R
    "_30538_",  # removed, OA21x2_ASAP7_75t_R
    "_30539_",  # removed, AO21x1_ASAP7_75t_R
    "_30540_",  # removed, AO221x1_ASAP7_75t_R
    "_30541_",  # removed, AO21x1_ASAP7_75t_R
    "_30542_",  # removed, OA21x2_ASAP7_75t_R
    "_30543_",  # removed, AO21x1_ASAP7_75t_R
    "_30544_",  # removed, AO21x1_ASAP7_75t_R
    "_30545_",  # removed, AO221x1_ASAP7_75t_R
    "_30546_",  # removed, OA331x1_ASAP7_75t_R
    "_30547_",  # removed, OA332x1_ASAP7_75t_R
    "_30548_",  # removed, OA331x1_ASAP7_75t_R
    "_30549_",  # removed, OA21x2_ASAP7_75t_R
    "_30550_",  # removed, AO21x1_ASAP7_75t_R
    "_30551_",  # removed, OA21x2_ASAP7_75t_R
    "_30552_",  # removed, AO21x1_ASAP7_75t_R
    "_30553_",  # removed, OA21x2_ASAP7_75t_R
    "_30554_",  # removed, AO21x1_ASAP7_75t_R
    "_30555_",  # removed, OA21x2_ASAP7_75t_R
    "_30556_",  # removed, AO21x1_ASAP7_75t_R
    "_30557_",  # removed, AO21x1_ASAP7_75t_R
    "_30558_",  # removed, OA21x2_ASAP7_75t_R
    "_30559_",  # removed, AO21x1_ASAP7_75t_R
    "_30560_",  # removed, OA21x2_ASAP7_75t_R
    "_30561_",  # removed, AO21x1_ASAP7_75t_R
    "_30562_",  # removed, OAI21x1_ASAP7_75t_R
    "_30563_",  # removed, AO21x1_ASAP7_75t_R
    "_30564_",  # removed, OA21x2_ASAP7_75t_R
    "_30565_",  # removed, AO21x1_ASAP7_75t_R
    "_30566_",  # removed, OA21x2_ASAP7_75t_R
    "_30567_",  # removed, AO21x1_ASAP7_75t_R
    "_30568_",  # removed, OAI21x1_ASAP7_75t_R
    "_30569_",  # removed, OA21x2_ASAP7_75t_R
    "_30570_",  # removed, AO32x1_ASAP7_75t_R
    "_30571_",  # removed, AO21x1_ASAP7_75t_R
    "_30572_",  # removed, OA21x2_ASAP7_75t_R
    "_30573_",  # removed, AO21x1_ASAP7_75t_R
    "_30574_",  # removed, OA21x2_ASAP7_75t_R
    "_30575_",  # removed, AO21x1_ASAP7_75t_R
    "_30576_",  # removed, OA21x2_ASAP7_75t_R
    "_30577_",  # removed, AO21x1_ASAP7_75t_R
    "_30578_",  # removed, OA21x2_ASAP7_75t_R
    "_30579_",  # removed, AO21x1_ASAP7_75t_R
    "_30580_",  # removed, OA21x2_ASAP7_75t_R
    "_30581_",  # removed, AO21x1_ASAP7_75t_R
    "_30582_",  # removed, OA21x2_ASAP7_75t_R
    "_30583_",  # removed, OAI22x1_ASAP7_75t_R
    "_30584_",  # removed, OA211x2_ASAP7_75t_R
    "_30585_",  # removed, AO21x1_ASAP7_75t_R
    "_30586_",  # removed, AO221x1_ASAP7_75t_R
    "_30587_",  # removed, OA331x1_ASAP7_75t_R
    "_30588_",  # removed, AO21x1_ASAP7_75t_R
    "_30589_",  # removed, OA21x2_ASAP7_75t_R
    "_30590_",  # removed, AO21x1_ASAP7_75t_R
    "_30591_",  # removed, OA21x2_ASAP7_75t_R
    "_30592_",  # removed, AO21x1_ASAP7_75t_R
    "_30593_",  # removed, OA21x2_ASAP7_75t_R
    "_30594_",  # removed, AO21x1_ASAP7_75t_R
    "_30595_",  # removed, OA21x2_ASAP7_75t_R
    "_30596_",  # removed, AO21x1_ASAP7_75t_R
    "_30597_",  # removed, AO221x1_ASAP7_75t_R
    "_30598_",  # removed, OA21x2_ASAP7_75t_R
    "_30599_",  # removed, OA332x1_ASAP7_75t_R
    "_30600_",  # removed, AO21x1_ASAP7_75t_R
    "_30601_",  # removed, OA21x2_ASAP7_75t_R
    "_30602_",  # removed, AO21x1_ASAP7_75t_R
    "_30603_",  # removed, OA21x2_ASAP7_75t_R
    "_30604_",  # removed, AO21x1_ASAP7_75t_R
    "_30605_",  # removed, OA21x2_ASAP7_75t_R
    "_30606_",  # removed, AO21x1_ASAP7_75t_R
    "_30607_",  # removed, OA21x2_ASAP7_75t_R
    "_30608_",  # removed, AO21x1_ASAP7_75t_R
    "_30609_",  # removed, OA21x2_ASAP7_75t_R
    "_30610_",  # removed, AO21x1_ASAP7_75t_R
    "_30611_",  # removed, OA21x2_ASAP7_75t_R
    "_30612_",  # removed, OA22x2_ASAP7_75t_R
    "_30613_",  # removed, AO21x1_ASAP7_75t_R
    "_30614_",  # removed, OA21x2_ASAP7_75t_R
    "_30615_",  # removed, AO21x1_ASAP7_75t_R
    "_30616_",  # removed, OA21x2_ASAP7_75t_R
    "_30617_",  # removed, AO21x1_ASAP7_75t_R
    "_30618_",  # removed, OA21x2_ASAP7_75t_R
    "_30619_",  # removed, AO21x1_ASAP7_75t_R
    "_30620_",  # removed, OA21x2_ASAP7_75t_R
    "_30621_",  # removed, AO21x1_ASAP7_75t_R
    "_30622_",  # removed, OA21x2_ASAP7_75t_R
    "_30623_",  # removed, AO21x1_ASAP7_75t_R
    "_30624_",  # removed, OA21x2_ASAP7_75t_R
    "_30625_",  # removed, OA22x2_ASAP7_75t_R
    "_30626_",  # removed, AO21x1_ASAP7_75t_R
    "_30627_",  # removed, AO21x1_ASAP7_75t_R
    "_30628_",  # removed, AO221x1_ASAP7_75t_R
    "_30629_",  # removed, AO21x1_ASAP7_75t_R
    "_30630_",  # removed, OA21x2_ASAP7_75t_R
    "_30631_",  # removed, AO21x1_ASAP7_75t_R
    "_30632_",  # removed, OA21x2_ASAP7_75t_R
    "_30633_",  # removed, AO21x1_ASAP7_75t_R
    "_30634_",  # removed, OA21x2_ASAP7_75t_R
    "_30635_",  # removed, AO21x1_ASAP7_75t_R
    "_30636_",  # removed, OA21x2_ASAP7_75t_R
    "_30637_",  # removed, OA332x1_ASAP7_75t_R
    "_30638_",  # removed, AO21x1_ASAP7_75t_R
    "_30639_",  # removed, AO21x1_ASAP7_75t_R
    "_30640_",  # removed, OA21x2_ASAP7_75t_R
    "_30641_",  # removed, OA332x1_ASAP7_75t_R
    "_30642_",  # removed, AO221x1_ASAP7_75t_R
    "_30643_",  # removed, AO21x1_ASAP7_75t_R
    "_30644_",  # removed, AO21x1_ASAP7_75t_R
    "_30645_",  # removed, AO21x1_ASAP7_75t_R
    "_30646_",  # removed, OA21x2_ASAP7_75t_R
    "_30647_",  # removed, OA332x1_ASAP7_75t_R
    "_30648_",  # removed, AO221x1_ASAP7_75t_R
    "_30649_",  # removed, AO21x1_ASAP7_75t_R
    "_30650_",  # removed, AO32x1_ASAP7_75t_R
    "_30651_",  # removed, AO21x1_ASAP7_75t_R
    "_30652_",  # removed, OA21x2_ASAP7_75t_R
    "_30653_",  # removed, AO21x1_ASAP7_75t_R
    "_30654_",  # removed, OA21x2_ASAP7_75t_R
    "_30655_",  # removed, AO21x1_ASAP7_75t_R
    "_30656_",  # removed, OA21x2_ASAP7_75t_R
    "_30657_",  # removed, AO21x1_ASAP7_75t_R
    "_30658_",  # removed, OA21x2_ASAP7_75t_R
    "_30659_",  # removed, AO21x1_ASAP7_75t_R
    "_30660_",  # removed, OA21x2_ASAP7_75t_R
    "_30661_",  # removed, AO21x1_ASAP7_75t_R
    "_30662_",  # removed, OA21x2_ASAP7_75t_R
    "_30663_",  # removed, OA22x2_ASAP7_75t_R
    "_30664_",  # removed, AO21x1_ASAP7_75t_R
    "_30665_",  # removed, AO21x1_ASAP7_75t_R
    "_30666_",  # removed, OA21x2_ASAP7_75t_R
    "_30667_",  # removed, OA332x1_ASAP7_75t_R
    "_30668_",  # removed, AO221x1_ASAP7_75t_R
    "_30669_",  # removed, AO21x1_ASAP7_75t_R
    "_30670_",  # removed, AO21x1_ASAP7_75t_R
    "_30671_",  # removed, AO21x1_ASAP7_75t_R
    "_30672_",  # removed, OA21x2_ASAP7_75t_R
    "_30673_",  # removed, OA332x1_ASAP7_75t_R
    "_30674_",  # removed, AO221x1_ASAP7_75t_R
    "_30675_",  # removed, AO21x1_ASAP7_75t_R
    "_30676_",  # removed, AO32x1_ASAP7_75t_R
    "_30677_",  # removed, AO221x1_ASAP7_75t_R
    "_30678_",  # removed, AND4x1_ASAP7_75t_R
    "_30679_",  # removed, OA332x1_ASAP7_75t_L
    "_30680_",  # removed, AO21x1_ASAP7_75t_R
    "_30681_",  # removed, AO21x1_ASAP7_75t_R
    "_30682_",  # removed, AO221x1_ASAP7_75t_R
    "_30683_",  # removed, OA331x1_ASAP7_75t_R
    "_30684_",  # removed, AO21x1_ASAP7_75t_R
    "_30685_",  # removed, OA21x2_ASAP7_75t_R
    "_30686_",  # removed, AO21x1_ASAP7_75t_R
    "_30687_",  # removed, OA21x2_ASAP7_75t_R
    "_30688_",  # removed, AO21x1_ASAP7_75t_R
    "_30689_",  # removed, OA21x2_ASAP7_75t_R
    "_30690_",  # removed, AO21x1_ASAP7_75t_R
    "_30691_",  # removed, OA21x2_ASAP7_75t_R
    "_30692_",  # removed, AO21x1_ASAP7_75t_R
    "_30693_",  # removed, OA21x2_ASAP7_75t_R
    "_30694_",  # removed, AO21x1_ASAP7_75t_R
    "_30695_",  # removed, OR2x2_ASAP7_75t_R
    "_30696_",  # removed, AND2x2_ASAP7_75t_R
    "_30697_",  # removed, AO21x1_ASAP7_75t_R
    "_30698_",  # removed, OA21x2_ASAP7_75t_R
    "_30699_",  # removed, AO21x1_ASAP7_75t_R
    "_30700_",  # removed, OA21x2_ASAP7_75t_R
    "_30701_",  # removed, AO21x1_ASAP7_75t_R
    "_30702_",  # removed, OR2x2_ASAP7_75t_R
    "_30703_",  # removed, AND2x2_ASAP7_75t_R
    "_30704_",  # removed, OA22x2_ASAP7_75t_R
    "_30705_",  # removed, OA332x1_ASAP7_75t_R
    "_30706_",  # removed, AO21x1_ASAP7_75t_R
    "_30707_",  # removed, AO221x1_ASAP7_75t_R
    "_30708_",  # removed, AO21x1_ASAP7_75t_R
    "_30709_",  # removed, OA21x2_ASAP7_75t_R
    "_30710_",  # removed, AO21x1_ASAP7_75t_R
    "_30711_",  # removed, OA21x2_ASAP7_75t_R
    "_30712_",  # removed, AO21x1_ASAP7_75t_R
    "_30713_",  # removed, OA21x2_ASAP7_75t_R
    "_30714_",  # removed, AO21x1_ASAP7_75t_R
    "_30715_",  # removed, OA21x2_ASAP7_75t_R
    "_30716_",  # removed, OA332x1_ASAP7_75t_R
    "_30717_",  # removed, AO21x1_ASAP7_75t_R
    "_30718_",  # removed, AO21x1_ASAP7_75t_R
    "_30719_",  # removed, OA21x2_ASAP7_75t_R
    "_30720_",  # removed, OA332x1_ASAP7_75t_R
    "_30721_",  # removed, AO221x1_ASAP7_75t_R
    "_30722_",  # removed, AO21x1_ASAP7_75t_R
    "_30723_",  # removed, AO21x1_ASAP7_75t_R
    "_30724_",  # removed, AO21x1_ASAP7_75t_R
    "_30725_",  # removed, OA21x2_ASAP7_75t_R
    "_30726_",  # removed, OA332x1_ASAP7_75t_R
    "_30727_",  # removed, AO221x1_ASAP7_75t_R
    "_30728_",  # removed, AO21x1_ASAP7_75t_R
    "_30729_",  # removed, AO32x1_ASAP7_75t_R
    "_30730_",  # removed, AO21x1_ASAP7_75t_R
    "_30731_",  # removed, OA21x2_ASAP7_75t_R
    "_30732_",  # removed, AO21x1_ASAP7_75t_R
    "_30733_",  # removed, OA21x2_ASAP7_75t_R
    "_30734_",  # removed, AO21x1_ASAP7_75t_R
    "_30735_",  # removed, OA21x2_ASAP7_75t_R
    "_30736_",  # removed, AO21x1_ASAP7_75t_R
    "_30737_",  # removed, OA21x2_ASAP7_75t_R
    "_30738_",  # removed, AO21x1_ASAP7_75t_R
    "_30739_",  # removed, OA21x2_ASAP7_75t_R
    "_30740_",  # removed, AO21x1_ASAP7_75t_R
    "_30741_",  # removed, OA21x2_ASAP7_75t_R
    "_30742_",  # removed, OA22x2_ASAP7_75t_R
    "_30743_",  # removed, AO21x1_ASAP7_75t_R
    "_30744_",  # removed, OA21x2_ASAP7_75t_R
    "_30745_",  # removed, AO21x1_ASAP7_75t_R
    "_30746_",  # removed, OA21x2_ASAP7_75t_R
    "_30747_",  # removed, AO21x1_ASAP7_75t_R
    "_30748_",  # removed, OA21x2_ASAP7_75t_R
    "_30749_",  # removed, AO21x1_ASAP7_75t_R
    "_30750_",  # removed, AO21x1_ASAP7_75t_R
    "_30751_",  # removed, OA21x2_ASAP7_75t_R
    "_30752_",  # removed, OA332x1_ASAP7_75t_R
    "_30753_",  # removed, AO221x1_ASAP7_75t_R
    "_30754_",  # removed, AO21x1_ASAP7_75t_R
    "_30755_",  # removed, OA332x1_ASAP7_75t_R
    "_30756_",  # removed, INVx1_ASAP7_75t_R
    "_30757_",  # removed, AO21x1_ASAP7_75t_R
    "_30758_",  # removed, OA21x2_ASAP7_75t_R
    "_30759_",  # removed, AO21x1_ASAP7_75t_R
    "_30760_",  # removed, OA21x2_ASAP7_75t_R
    "_30761_",  # removed, AO21x1_ASAP7_75t_R
    "_30762_",  # removed, OA21x2_ASAP7_75t_R
    "_30763_",  # removed, AO21x1_ASAP7_75t_R
    "_30764_",  # removed, OA21x2_ASAP7_75t_R
    "_30765_",  # removed, AO21x1_ASAP7_75t_R
    "_30766_",  # removed, OA21x2_ASAP7_75t_R
    "_30767_",  # removed, AO21x1_ASAP7_75t_R
    "_30768_",  # removed, OA21x2_ASAP7_75t_R
    "_30769_",  # removed, AO21x1_ASAP7_75t_R
    "_30770_",  # removed, AO21x1_ASAP7_75t_R
    "_30771_",  # removed, OA21x2_ASAP7_75t_R
    "_30772_",  # removed, AO21x1_ASAP7_75t_R
    "_30773_",  # removed, OA21x2_ASAP7_75t_R
    "_30774_",  # removed, AO21x1_ASAP7_75t_R
    "_30775_",  # removed, OA21x2_ASAP7_75t_R
    "_30776_",  # removed, AO21x1_ASAP7_75t_R
    "_30777_",  # removed, OA21x2_ASAP7_75t_R
    "_30778_",  # removed, AO21x1_ASAP7_75t_R
    "_30779_",  # removed, OA21x2_ASAP7_75t_R
    "_30780_",  # removed, AO21x1_ASAP7_75t_R
    "_30781_",  # removed, OA21x2_ASAP7_75t_R
    "_30782_",  # removed, OA22x2_ASAP7_75t_R
    "_30783_",  # removed, OA331x1_ASAP7_75t_R
    "_30784_",  # removed, AO21x1_ASAP7_75t_R
    "_30785_",  # removed, AO221x1_ASAP7_75t_R
    "_30786_",  # removed, AO21x1_ASAP7_75t_R
    "_30787_",  # removed, OA21x2_ASAP7_75t_R
    "_30788_",  # removed, AO21x1_ASAP7_75t_R
    "_30789_",  # removed, OA21x2_ASAP7_75t_R
    "_30790_",  # removed, AO21x1_ASAP7_75t_R
    "_30791_",  # removed, OA21x2_ASAP7_75t_R
    "_30792_",  # removed, AO21x1_ASAP7_75t_R
    "_30793_",  # removed, OA21x2_ASAP7_75t_R
    "_30794_",  # removed, OA332x1_ASAP7_75t_R
    "_30795_",  # removed, AO21x1_ASAP7_75t_R
    "_30796_",  # removed, AO21x1_ASAP7_75t_R
    "_30797_",  # removed, OA21x2_ASAP7_75t_R
    "_30798_",  # removed, OA332x1_ASAP7_75t_R
    "_30799_",  # removed, AO221x1_ASAP7_75t_R
    "_30800_",  # removed, AO21x1_ASAP7_75t_R
    "_30801_",  # removed, AO21x1_ASAP7_75t_R
    "_30802_",  # removed, OA21x2_ASAP7_75t_R
    "_30803_",  # removed, AO21x1_ASAP7_75t_R
    "_30804_",  # removed, OA21x2_ASAP7_75t_R
    "_30805_",  # removed, AO21x1_ASAP7_75t_R
    "_30806_",  # removed, OA21x2_ASAP7_75t_R
    "_30807_",  # removed, OR2x2_ASAP7_75t_R
    "_30808_",  # removed, AO32x1_ASAP7_75t_R
    "_30809_",  # removed, OA331x1_ASAP7_75t_L
    "_30810_",  # removed, AO21x1_ASAP7_75t_R
    "_30811_",  # removed, AO221x1_ASAP7_75t_R
    "_30812_",  # removed, AO21x1_ASAP7_75t_R
    "_30813_",  # removed, OA21x2_ASAP7_75t_R
    "_30814_",  # removed, AO21x1_ASAP7_75t_R
    "_30815_",  # removed, OA21x2_ASAP7_75t_R
    "_30816_",  # removed, AO21x1_ASAP7_75t_R
    "_30817_",  # removed, OA21x2_ASAP7_75t_R
    "_30818_",  # removed, AO21x1_ASAP7_75t_R
    "_30819_",  # removed, OA21x2_ASAP7_75t_R
    "_30820_",  # removed, OA332x1_ASAP7_75t_R
    "_30821_",  # removed, AO21x1_ASAP7_75t_R
    "_30822_",  # removed, OA21x2_ASAP7_75t_R
    "_30823_",  # removed, AO21x1_ASAP7_75t_R
    "_30824_",  # removed, OA21x2_ASAP7_75t_R
    "_30825_",  # removed, AO21x1_ASAP7_75t_R
    "_30826_",  # removed, OAI21x1_ASAP7_75t_R
    "_30827_",  # removed, AO21x1_ASAP7_75t_R
    "_30828_",  # removed, OA21x2_ASAP7_75t_R
    "_30829_",  # removed, AO21x1_ASAP7_75t_R
    "_30830_",  # removed, OA21x2_ASAP7_75t_R
    "_30831_",  # removed, AO21x1_ASAP7_75t_R
    "_30832_",  # removed, OAI21x1_ASAP7_75t_R
    "_30833_",  # removed, OA21x2_ASAP7_75t_R
    "_30834_",  # removed, AO32x1_ASAP7_75t_R
    "_30835_",  # removed, INVx1_ASAP7_75t_R
    "_30836_",  # removed, AO331x1_ASAP7_75t_L
    "_30837_",  # removed, AND3x1_ASAP7_75t_R
    "_30838_",  # removed, AO21x1_ASAP7_75t_R
    "_30839_",  # removed, AO32x1_ASAP7_75t_L
    "_30840_",  # removed, INVx1_ASAP7_75t_SL
    "_30842_",  # removed, AO332x1_ASAP7_75t_L
    "_30843_",  # removed, AO32x1_ASAP7_75t_L
    "_30844_",  # removed, AO32x1_ASAP7_75t_R
    "_30845_",  # removed, AO32x1_ASAP7_75t_R
    "_30846_",  # removed, AO32x1_ASAP7_75t_R
    "_30847_",  # removed, AO32x1_ASAP7_75t_R
    "_30848_",  # removed, AO32x1_ASAP7_75t_R
    "_30849_",  # removed, AO32x1_ASAP7_75t_R
    "_30851_",  # removed, NOR2x1_ASAP7_75t_R
    "_30852_",  # removed, AO331x1_ASAP7_75t_R
    "_30854_",  # removed, NOR2x1_ASAP7_75t_R
    "_30855_",  # removed, AO331x1_ASAP7_75t_R
    "_30857_",  # removed, NOR2x1_ASAP7_75t_R
    "_30858_",  # removed, AO331x1_ASAP7_75t_R
    "_30860_",  # removed, NOR2x1_ASAP7_75t_R
    "_30861_",  # removed, AO331x1_ASAP7_75t_R
    "_30863_",  # removed, NOR2x1_ASAP7_75t_R
    "_30864_",  # removed, AO331x1_ASAP7_75t_R
    "_30866_",  # removed, AO332x1_ASAP7_75t_R
    "_30867_",  # removed, AO32x1_ASAP7_75t_R
    "_30868_",  # removed, AO32x1_ASAP7_75t_R
    "_30869_",  # removed, AO32x1_ASAP7_75t_R
    "_30870_",  # removed, AO32x1_ASAP7_75t_R
    "_30871_",  # removed, AO32x1_ASAP7_75t_R
    "_30872_",  # removed, AO32x1_ASAP7_75t_R
    "_30873_",  # removed, AO32x1_ASAP7_75t_R
    "_30874_",  # removed, AO32x1_ASAP7_75t_R
    "_30875_",  # removed, AO32x1_ASAP7_75t_R
    "_30876_",  # removed, AO32x1_ASAP7_75t_R
    "_30877_",  # removed, AO32x1_ASAP7_75t_R
    "_30878_",  # removed, AO32x1_ASAP7_75t_R
    "_30879_",  # removed, AO32x1_ASAP7_75t_R
    "_30880_",  # removed, AO32x1_ASAP7_75t_R
    "_30881_",  # removed, AO32x1_ASAP7_75t_R
    "_30882_",  # removed, AO32x1_ASAP7_75t_R
    "_30883_",  # removed, AO32x1_ASAP7_75t_R
    "_30884_",  # removed, AO32x1_ASAP7_75t_R
    "_30917_",  # removed, AO32x1_ASAP7_75t_R
    "_30918_",  # removed, AO32x1_ASAP7_75t_R
    "_30919_",  # removed, AO32x1_ASAP7_75t_R
    "_30920_",  # removed, AO32x1_ASAP7_75t_R
    "_30921_",  # removed, AO32x1_ASAP7_75t_R
    "_30922_",  # removed, AO32x1_ASAP7_75t_R
    "_30923_",  # removed, AO32x1_ASAP7_75t_R
    "_30924_",  # removed, AO32x1_ASAP7_75t_R
    "_31209_",  # removed, AO32x1_ASAP7_75t_R
    "_31210_",  # removed, AO32x1_ASAP7_75t_R
    "_31211_",  # removed, AO32x1_ASAP7_75t_R
    "_31212_",  # removed, AO32x1_ASAP7_75t_R
    "_31213_",  # removed, AO32x1_ASAP7_75t_R
    "_31214_",  # removed, AO32x1_ASAP7_75t_R
    "_31215_",  # removed, AO32x1_ASAP7_75t_R
    "_31216_",  # removed, AO32x1_ASAP7_75t_R
    "_31218_",  # removed, AND2x2_ASAP7_75t_R
    "_31219_",  # removed, INVx1_ASAP7_75t_R
    "_31220_",  # removed, AO32x1_ASAP7_75t_R
    "_31221_",  # removed, AO32x1_ASAP7_75t_R
    "_31222_",  # removed, AO32x1_ASAP7_75t_R
    "_31223_",  # removed, AO32x1_ASAP7_75t_R
    "_31224_",  # removed, AO32x1_ASAP7_75t_R
    "_31225_",  # removed, AO32x1_ASAP7_75t_R
    "_31226_",  # removed, AO32x1_ASAP7_75t_R
    "_31227_",  # removed, AO32x1_ASAP7_75t_R
    "_31228_",  # removed, AND2x2_ASAP7_75t_R
    "_31229_",  # removed, INVx1_ASAP7_75t_R
    "_31230_",  # removed, AO32x1_ASAP7_75t_R
    "_31231_",  # removed, AO32x1_ASAP7_75t_R
    "_31232_",  # removed, AO32x1_ASAP7_75t_R
    "_31233_",  # removed, AO32x1_ASAP7_75t_R
    "_31234_",  # removed, AO32x1_ASAP7_75t_R
    "_31235_",  # removed, AO32x1_ASAP7_75t_R
    "_31236_",  # removed, AO32x1_ASAP7_75t_R
    "_31237_",  # removed, AO32x1_ASAP7_75t_R
    "_31238_",  # removed, AND2x2_ASAP7_75t_R
    "_31239_",  # removed, INVx1_ASAP7_75t_R
    "_31240_",  # removed, AO32x1_ASAP7_75t_R
    "_31241_",  # removed, AO32x1_ASAP7_75t_R
    "_31242_",  # removed, AO32x1_ASAP7_75t_R
    "_31243_",  # removed, AO32x1_ASAP7_75t_R
    "_31244_",  # removed, AO32x1_ASAP7_75t_R
    "_31245_",  # removed, AO32x1_ASAP7_75t_R
    "_31246_",  # removed, AO32x1_ASAP7_75t_R
    "_31247_",  # removed, AO32x1_ASAP7_75t_R
    "_40981_",  # removed, AND3x1_ASAP7_75t_R
    "_40982_",  # removed, INVx1_ASAP7_75t_R
    "_40984_",  # removed, AO32x1_ASAP7_75t_R
    "_40985_",  # removed, AO32x1_ASAP7_75t_R
    "_40987_",  # removed, AO32x1_ASAP7_75t_R
    "_40989_",  # removed, AO32x1_ASAP7_75t_R
    "_40991_",  # removed, AO32x1_ASAP7_75t_R
    "_40993_",  # removed, AO32x1_ASAP7_75t_R
    "_40994_",  # removed, INVx1_ASAP7_75t_R
    "_40996_",  # removed, AO32x1_ASAP7_75t_R
    "_40998_",  # removed, AO32x1_ASAP7_75t_R
    "_43168_",  # removed, INVx1_ASAP7_75t_R
    "_43172_",  # removed, AND3x1_ASAP7_75t_R
    "_43173_",  # removed, AND3x1_ASAP7_75t_R
    "_43174_",  # removed, AND3x1_ASAP7_75t_R
    "_43175_",  # removed, AND3x1_ASAP7_75t_R
    "_43176_",  # removed, AND3x1_ASAP7_75t_R
    "_43177_",  # removed, AND3x1_ASAP7_75t_R
    "_43178_",  # removed, AND3x1_ASAP7_75t_R
    "_43240_",  # removed, NOR2x1_ASAP7_75t_R
    "_43241_",  # removed, AO21x1_ASAP7_75t_R
    "_43242_",  # removed, AO32x1_ASAP7_75t_R
    "_43244_",  # removed, INVx1_ASAP7_75t_R
    "_43245_",  # removed, AND3x1_ASAP7_75t_R
    "_43247_",  # removed, AO32x1_ASAP7_75t_R
    "_43248_",  # removed, AND3x1_ASAP7_75t_R
    "_43254_",  # removed, AO32x1_ASAP7_75t_R
    "_43256_",  # removed, AO32x1_ASAP7_75t_R
    "_43259_",  # removed, AND3x1_ASAP7_75t_R
    "_43260_",  # removed, NOR2x1_ASAP7_75t_R
    "_43261_",  # removed, AOI21x1_ASAP7_75t_R
    "_43262_",  # removed, AO32x1_ASAP7_75t_R
    "_43263_",  # removed, OA211x2_ASAP7_75t_R
    "_43264_",  # removed, AO32x1_ASAP7_75t_R
    "_43268_",  # removed, INVx1_ASAP7_75t_R
    "_43269_",  # removed, OA211x2_ASAP7_75t_R
    "_43270_",  # removed, AND3x1_ASAP7_75t_R
    "_43271_",  # removed, AO21x1_ASAP7_75t_R
    "_43272_",  # removed, NOR2x1_ASAP7_75t_R
    "_43273_",  # removed, OA211x2_ASAP7_75t_R
    "_43279_",  # removed, AND3x1_ASAP7_75t_R
    "_43280_",  # removed, OAI21x1_ASAP7_75t_R
    "_43281_",  # removed, AO21x1_ASAP7_75t_R
    "_43282_",  # removed, AND3x1_ASAP7_75t_R
    "_43283_",  # removed, INVx1_ASAP7_75t_R
    "_43285_",  # removed, INVx1_ASAP7_75t_R
    "_43286_",  # removed, AO221x1_ASAP7_75t_R
    "_43287_",  # removed, AND4x1_ASAP7_75t_R
    "_43288_",  # removed, INVx1_ASAP7_75t_R
    "_43289_",  # removed, INVx1_ASAP7_75t_R
    "_43290_",  # removed, INVx1_ASAP7_75t_R
    "_43291_",  # removed, AO32x1_ASAP7_75t_R
    "_43292_",  # removed, AO21x1_ASAP7_75t_R
    "_43293_",  # removed, INVx1_ASAP7_75t_R
    "_43294_",  # removed, AO32x1_ASAP7_75t_R
    "_43295_",  # removed, AND2x2_ASAP7_75t_R
    "_43296_",  # removed, INVx1_ASAP7_75t_R
    "_43297_",  # removed, AND3x1_ASAP7_75t_R
    "_43298_",  # removed, AND4x1_ASAP7_75t_R
    "_43299_",  # removed, INVx1_ASAP7_75t_R
    "_43300_",  # removed, AO32x1_ASAP7_75t_R
    "_45429_",  # removed, AO32x1_ASAP7_75t_R
    "_48115_",  # removed, AO21x1_ASAP7_75t_R
    "_48116_",  # removed, AO331x1_ASAP7_75t_R
    "_48117_",  # removed, INVx1_ASAP7_75t_R
    "rebuffer1108",  # removed, INVx1_ASAP7_75t_R
    "rebuffer1112",  # removed, INVx1_ASAP7_75t_R
    "rebuffer1114",  # removed, INVx1_ASAP7_75t_R
    "rebuffer1165",  # removed, INVx2_ASAP7_75t_R
    "rebuffer1167",  # removed, INVx1_ASAP7_75t_R
    "rebuffer1168",  # removed, INVx1_ASAP7_75t_R
    "rebuffer1203",  # removed, INVx1_ASAP7_75t_R
    "rebuffer1204",  # removed, INVx1_ASAP7_75t_R
    "rebuffer1205",  # removed, INVx1_ASAP7_75t_R
    "rebuffer1309",  # removed, INVx1_ASAP7_75t_R
    "rebuffer1348",  # removed, BUFx12f_ASAP7_75t_R
    "rebuffer1410",  # removed, INVx1_ASAP7_75t_R
    "rebuffer1507",  # removed, INVx1_ASAP7_75t_R
    "rebuffer1945",  # removed, BUFx8_ASAP7_75t_R
    "rebuffer1946",  # removed, INVx3_ASAP7_75t_R
    "rebuffer1948",  # removed, BUFx3_ASAP7_75t_SL
    "rebuffer1949",  # removed, BUFx2_ASAP7_75t_SL
    "rebuffer2528",  # removed, INVx3_ASAP7_75t_R
    "rebuffer2655",  # removed, INVx2_ASAP7_75t_R
    "rebuffer690",  # removed, INVx3_ASAP7_75t_R
    "rebuffer694",  # removed, INVx4_ASAP7_75t_R
    "rebuffer696",  # removed, INVx2_ASAP7_75t_R
    "rebuffer918",  # removed, INVx1_ASAP7_75t_R
    "rebuffer927",  # removed, INVx1_ASAP7_75t_R
    "u_access.request_idle$_SDFFE_PP0P_",  # removed, SDFHx1_ASAP7_75t_L
    "u_ring.acknowledge_low$_SDFFE_PP0P_",  # removed, SDFHx1_ASAP7_75t_L
    "u_ring.request_held$_SDFF_PP0_",  # removed, SDFHx1_ASAP7_75t_L
    "u_ring.want$_SDFFE_PP0P_",  # removed, SDFHx1_ASAP7_75t_L
]
reason = "the ECO of the engine's ring node and register access unit removes 748 cells, the registers of the old handshake and the gates that only the old logic used"
