# Exceptions of the frozen table of ECO 1, written by eco/frozen_except.py (make eco1_except)
# from the edit step's cell list, checked against the instance lists of the start and the final database.
[frozen]
reason = "ECO 1 removes the cells of the replaced cones (208) and the link buffers of the chain tails that the scan step moves (1), and hangs its new registers (10) on clock-tree leaves"
except = [
    "_49747_",
    "_49748_",
    "_49753_",
    "_49754_",
    "_49758_",
    "_49759_",
    "_49760_",
    "_49761_",
    "_49762_",
    "_49763_",
    "_49764_",
    "_49765_",
    "_49766_",
    "_49767_",
    "_49813_",
    "_49814_",
    "_49815_",
    "_49816_",
    "_49818_",
    "_49823_",
    "_49824_",
    "_49826_",
    "_49830_",
    "_49831_",
    "_49832_",
    "_49833_",
    "_49834_",
    "_49835_",
    "_49836_",
    "_49837_",
    "_49838_",
    "_49839_",
    "_49840_",
    "_49841_",
    "_49842_",
    "_49848_",
    "_49849_",
    "_49850_",
    "_49853_",
    "_49854_",
    "_49855_",
    "_49857_",
    "_49858_",
    "_49859_",
    "_49860_",
    "_49861_",
    "_49862_",
    "_49863_",
    "_49866_",
    "_49867_",
    "_49868_",
    "_49871_",
    "_49872_",
    "_49874_",
    "_49875_",
    "_49876_",
    "_49877_",
    "_49879_",
    "_49880_",
    "_49881_",
    "_49884_",
    "_49885_",
    "_49886_",
    "_49890_",
    "_49891_",
    "_49892_",
    "_49895_",
    "_49896_",
    "_49902_",
    "_49903_",
    "_49904_",
    "_49906_",
    "_49907_",
    "_49908_",
    "_49910_",
    "_49911_",
    "_49913_",
    "_49914_",
    "_49915_",
    "_49916_",
    "_49919_",
    "_49920_",
    "_49921_",
    "_49924_",
    "_49925_",
    "_49926_",
    "_49927_",
    "_49928_",
    "_49929_",
    "_49930_",
    "_49931_",
    "_49932_",
    "_49933_",
    "_49935_",
    "_49936_",
    "_49937_",
    "_49938_",
    "_49939_",
    "_49940_",
    "_49942_",
    "_49943_",
    "_49944_",
    "_49946_",
    "_49947_",
    "_49948_",
    "_49949_",
    "_49950_",
    "_49951_",
    "_49952_",
    "_49954_",
    "_49955_",
    "_49956_",
    "_49959_",
    "_49960_",
    "_49961_",
    "_49964_",
    "_49965_",
    "_49966_",
    "_49969_",
    "_49970_",
    "_49971_",
    "_49974_",
    "_49975_",
    "_49976_",
    "_49978_",
    "_49980_",
    "_49981_",
    "_49982_",
    "_49984_",
    "_49985_",
    "_49987_",
    "_49988_",
    "_49989_",
    "_49990_",
    "_49991_",
    "_49994_",
    "_49995_",
    "_49997_",
    "_49998_",
    "_49999_",
    "_50000_",
    "_50001_",
    "_50003_",
    "_50004_",
    "_50015_",
    "_50016_",
    "_50017_",
    "_50018_",
    "_50019_",
    "_50020_",
    "_50021_",
    "_59947_",
    "_59948_",
    "_59951_",
    "_59956_",
    "_59957_",
    "_59958_",
    "_59959_",
    "_59960_",
    "_59961_",
    "_59962_",
    "_59963_",
    "_59967_",
    "_59968_",
    "hold32430",
    "hold32459",
    "load_slew34123",
    "load_slew34557",
    "place23158",
    "place23335",
    "place23507",
    "place24063",
    "place24064",
    "place24065",
    "place24066",
    "place24067",
    "place24068",
    "place24069",
    "place24070",
    "place24071",
    "place24072",
    "place24430",
    "place24431",
    "place24432",
    "place24433",
    "place24434",
    "place24435",
    "place24436",
    "place24437",
    "place24438",
    "place24439",
    "place25053",
    "place25054",
    "place25055",
    "place25056",
    "place25057",
    "place25061",
    "place25063",
    "place25064",
    "place25065",
    "place25068",
    "place25069",
    "place25070",
    "place26444",
    "place26447",
    "place29769",
    "place29770",
    "place31040",
    "wire35328",
    "lookup_error$_SDFF_PP0_",
    "u_ahb.irq_enable[2]$_SDFF_PP0_",
    "u_ahb.write_irq_status$_SDFF_PN0_",
    "u_error.hold[0]$_SDFF_PP0_",
    "u_error.hold[1]$_SDFF_PP0_",
    "u_error.pending$_SDFF_PP0_",
    "u_error.seen$_DFF_P_",
    "u_error.toggle$_SDFF_PP0_",
    "u_error.toggle_sync.data_out$_DFF_P_",
    "u_error.toggle_sync.first$_DFF_P_",
]
