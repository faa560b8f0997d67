# Cells that the revision's ECO swept, written by scripts/frozen_except.py from the
# ECO stage's report (make revision-except); do not edit
[frozen]
reason = "combinational cells that drove only the old inputs of the changed registers, swept once those inputs moved to the new logic"
except = [
    "_066487_",
    "_068055_",
    "_068066_",
    "_068070_",
    "_068079_",
    "_068088_",
    "_068089_",
    "_068106_",
    "_068107_",
    "_068108_",
    "_069264_",
    "_069265_",
    "_069266_",
    "_069347_",
    "_069376_",
    "_069377_",
    "_069387_",
    "_069484_",
    "_069485_",
    "_069486_",
    "_069487_",
    "_069488_",
    "_069489_",
    "_069490_",
    "_069493_",
    "_069494_",
    "_069840_",
    "_069841_",
    "_069842_",
    "_069843_",
    "_069844_",
    "_069845_",
    "_069846_",
    "_069847_",
    "_069848_",
    "_069849_",
    "_069850_",
    "_069851_",
    "_069852_",
    "_069853_",
    "_069855_",
    "_069856_",
    "_069857_",
    "_069858_",
    "_069859_",
    "_069860_",
    "_069861_",
    "_069862_",
    "_069863_",
    "_069864_",
    "_069866_",
    "_069867_",
    "_069868_",
    "_069869_",
    "_069870_",
    "_069871_",
    "_069872_",
    "_069873_",
    "_069876_",
    "_069879_",
    "_069882_",
    "_069885_",
    "_069888_",
    "_069891_",
    "_069894_",
    "_069897_",
    "_069900_",
    "_069903_",
    "_069904_",
    "_069905_",
    "_069906_",
    "_069909_",
    "_069912_",
    "_069915_",
    "_069916_",
    "_069917_",
    "_069918_",
    "_069919_",
    "_069920_",
    "_069921_",
    "_069922_",
    "_069924_",
    "_069925_",
    "_069926_",
    "_069927_",
    "_069928_",
    "_069929_",
    "_069930_",
    "_069931_",
    "_069932_",
    "_069933_",
    "_069934_",
    "_069935_",
    "_069936_",
    "_069937_",
    "_069941_",
    "_069942_",
    "_069943_",
    "_069944_",
    "_069945_",
    "_069946_",
    "_069947_",
    "_069948_",
    "_069949_",
    "_069950_",
    "_069953_",
    "_069954_",
    "_069987_",
    "_085267_",
    "_085278_",
    "_085279_",
    "_085280_",
    "_085281_",
    "_085282_",
    "_085283_",
    "_085284_",
    "_085285_",
    "_085286_",
    "_085287_",
    "_085288_",
    "_085359_",
    "_085360_",
    "_085361_",
    "_085362_",
    "_085363_",
    "_085364_",
    "_085365_",
    "_085366_",
    "_085367_",
    "_085368_",
    "_085369_",
    "_085370_",
    "_085371_",
    "_085372_",
    "_085374_",
    "_085375_",
    "_085376_",
    "_085377_",
    "_085378_",
    "_085379_",
    "_085380_",
    "_085381_",
    "_085382_",
    "_085383_",
    "_085384_",
    "_085385_",
    "_085386_",
    "_085387_",
    "_085388_",
    "_085394_",
    "_085395_",
    "_085396_",
    "_085397_",
    "_085398_",
    "_085399_",
    "_085400_",
    "_085401_",
    "_085402_",
    "_085403_",
    "_085404_",
    "_085405_",
    "_085406_",
    "_085419_",
    "_085420_",
    "_085421_",
    "_085422_",
    "_085426_",
    "_085427_",
    "_085428_",
    "_085429_",
    "_085430_",
    "_085431_",
    "_085432_",
    "_085433_",
    "_085434_",
    "_085435_",
    "_085436_",
    "_085437_",
    "_085438_",
    "_085439_",
    "_085440_",
    "_085441_",
    "_085442_",
    "_085443_",
    "_085444_",
    "_085445_",
    "_085446_",
    "_085447_",
    "_085448_",
    "_085449_",
    "_085450_",
    "_085451_",
    "_085452_",
    "_085453_",
    "_085454_",
    "_085455_",
    "_085456_",
    "_085457_",
    "_085458_",
    "_085459_",
    "_085460_",
    "_085461_",
    "_085462_",
    "_085463_",
    "_085464_",
    "_085465_",
    "_085466_",
    "_085467_",
    "_085468_",
    "_085469_",
    "_085470_",
    "_085471_",
    "_085472_",
    "_085473_",
    "_085474_",
    "_085475_",
    "_085476_",
    "_085477_",
    "_085478_",
    "_085479_",
    "_085480_",
    "_085481_",
    "_085482_",
    "_085483_",
    "_085484_",
    "_085485_",
    "_085486_",
    "_085487_",
    "_085488_",
    "_085489_",
    "_085490_",
    "_085491_",
    "_085492_",
    "_085493_",
    "_085494_",
    "_085495_",
    "_085496_",
    "_085497_",
    "_085498_",
    "_085499_",
    "_085501_",
    "_085504_",
    "_085505_",
    "_085506_",
    "_085507_",
    "_085508_",
    "_085509_",
    "_085510_",
    "_085511_",
    "_085512_",
    "_085513_",
    "_085514_",
    "_085515_",
    "_085516_",
    "_085517_",
    "_085570_",
    "_109544_",
    "_109545_",
    "_109599_",
    "_109600_",
    "_109601_",
    "_109602_",
    "_109603_",
    "_109604_",
    "_109605_",
    "_109606_",
    "_109607_",
    "_109608_",
    "_109609_",
    "_109610_",
    "_109611_",
    "_109612_",
    "_109613_",
    "_109614_",
    "_109615_",
    "_109748_",
    "_109749_",
    "_109750_",
    "_109751_",
    "_109752_",
    "_109753_",
    "_115674_",
    "_115675_",
    "_119745_",
    "_119746_",
    "_119749_",
    "_119750_",
    "load_slew27457",
    "load_slew29062",
    "rebuffer31375",
    "rebuffer31377",
    "rebuffer31378",
    "rebuffer31379",
    "rebuffer32709",
    "remap36165",
    "remap36240",
    "remap36241",
    "remap36519",
    "remap36711",
    "remap36712",
]
