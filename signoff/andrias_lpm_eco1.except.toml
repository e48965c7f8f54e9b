# Exceptions of ECO 1's frozen table, written by eco/eco1/frozen_except.py (make eco1_except)
# from the instance lists of release 1.3's final database and ECO 1's.
[frozen]
reason = "ECO 1 removes the cells of the replaced cones (210) and the filler cells under its new cells (485), and hangs its new registers (10) on clock-tree leaves"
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
    "hold32774",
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
    "FILLER_759_2565",
    "FILLER_759_2587",
    "FILLER_760_2675",
    "FILLER_760_2697",
    "FILLER_761_2565",
    "FILLER_761_2675",
    "FILLER_761_2697",
    "FILLER_762_2433",
    "FILLER_762_2675",
    "FILLER_763_2664",
    "FILLER_763_2686",
    "FILLER_765_2654",
    "FILLER_765_2698",
    "FILLER_769_2664",
    "FILLER_769_2686",
    "FILLER_770_2598",
    "FILLER_770_2620",
    "FILLER_771_2664",
    "FILLER_771_2796",
    "FILLER_771_2818",
    "FILLER_771_2824",
    "FILLER_772_2793",
    "FILLER_772_2815",
    "FILLER_776_2789",
    "FILLER_777_2854",
    "FILLER_777_2860",
    "FILLER_785_2801",
    "FILLER_787_2804",
    "FILLER_789_2908",
    "FILLER_792_2796",
    "FILLER_819_3195",
    "FILLER_819_3217",
    "FILLER_819_3221",
    "FILLER_820_3199",
    "FILLER_826_3027",
    "FILLER_838_3421",
    "FILLER_848_3776",
    "FILLER_848_3790",
    "FILLER_849_3971",
    "FILLER_849_3986",
    "FILLER_849_3996",
    "FILLER_851_3935",
    "FILLER_851_4001",
    "FILLER_851_4005",
    "FILLER_852_4062",
    "FILLER_852_4084",
    "FILLER_853_3791",
    "FILLER_853_3930",
    "FILLER_853_3936",
    "FILLER_854_3653",
    "FILLER_854_3685",
    "FILLER_854_3708",
    "FILLER_854_3774",
    "FILLER_854_3899",
    "FILLER_854_3993",
    "FILLER_854_4006",
    "FILLER_854_4076",
    "FILLER_855_3663",
    "FILLER_855_3679",
    "FILLER_855_3974",
    "FILLER_855_4014",
    "FILLER_855_4024",
    "FILLER_855_4063",
    "FILLER_856_3626",
    "FILLER_856_3632",
    "FILLER_856_3690",
    "FILLER_856_3696",
    "FILLER_856_3838",
    "FILLER_856_3960",
    "FILLER_856_3991",
    "FILLER_857_3615",
    "FILLER_857_3621",
    "FILLER_857_3631",
    "FILLER_857_3647",
    "FILLER_857_3655",
    "FILLER_857_3669",
    "FILLER_857_3711",
    "FILLER_857_3861",
    "FILLER_857_3883",
    "FILLER_857_3887",
    "FILLER_857_4022",
    "FILLER_858_3631",
    "FILLER_858_3703",
    "FILLER_858_3707",
    "FILLER_858_3790",
    "FILLER_858_3858",
    "FILLER_858_3872",
    "FILLER_858_3874",
    "FILLER_858_3880",
    "FILLER_858_3884",
    "FILLER_858_3905",
    "FILLER_858_4046",
    "FILLER_859_3600",
    "FILLER_859_3606",
    "FILLER_859_3662",
    "FILLER_859_3684",
    "FILLER_859_3690",
    "FILLER_859_3705",
    "FILLER_859_3812",
    "FILLER_859_3865",
    "FILLER_859_3879",
    "FILLER_859_3949",
    "FILLER_859_4032",
    "FILLER_860_3594",
    "FILLER_860_3604",
    "FILLER_860_3606",
    "FILLER_860_3613",
    "FILLER_860_3619",
    "FILLER_860_3639",
    "FILLER_860_3645",
    "FILLER_860_3673",
    "FILLER_860_3687",
    "FILLER_860_3693",
    "FILLER_860_3714",
    "FILLER_860_3936",
    "FILLER_860_3965",
    "FILLER_860_3987",
    "FILLER_860_4064",
    "FILLER_861_3597",
    "FILLER_861_3603",
    "FILLER_861_3610",
    "FILLER_861_3644",
    "FILLER_861_3704",
    "FILLER_861_3716",
    "FILLER_861_3811",
    "FILLER_861_3817",
    "FILLER_861_3854",
    "FILLER_861_3925",
    "FILLER_861_3943",
    "FILLER_862_3632",
    "FILLER_862_3648",
    "FILLER_862_3669",
    "FILLER_862_3675",
    "FILLER_862_3684",
    "FILLER_862_3688",
    "FILLER_862_3805",
    "FILLER_862_3856",
    "FILLER_862_3870",
    "FILLER_862_3880",
    "FILLER_862_3892",
    "FILLER_862_3894",
    "FILLER_862_3904",
    "FILLER_862_3997",
    "FILLER_863_3601",
    "FILLER_863_3648",
    "FILLER_863_3652",
    "FILLER_863_3684",
    "FILLER_863_3694",
    "FILLER_863_3702",
    "FILLER_863_3724",
    "FILLER_863_3792",
    "FILLER_863_3848",
    "FILLER_863_3862",
    "FILLER_863_3899",
    "FILLER_864_3623",
    "FILLER_864_3664",
    "FILLER_864_3674",
    "FILLER_864_3680",
    "FILLER_864_3690",
    "FILLER_864_3692",
    "FILLER_864_3705",
    "FILLER_864_3717",
    "FILLER_864_3739",
    "FILLER_864_3770",
    "FILLER_864_3792",
    "FILLER_864_3873",
    "FILLER_864_3898",
    "FILLER_865_3603",
    "FILLER_865_3609",
    "FILLER_865_3627",
    "FILLER_865_3649",
    "FILLER_865_3698",
    "FILLER_865_3712",
    "FILLER_865_3738",
    "FILLER_865_3740",
    "FILLER_865_3846",
    "FILLER_865_3868",
    "FILLER_865_3895",
    "FILLER_866_3610",
    "FILLER_866_3620",
    "FILLER_866_3622",
    "FILLER_866_3629",
    "FILLER_866_3643",
    "FILLER_866_3649",
    "FILLER_866_3662",
    "FILLER_866_3674",
    "FILLER_866_3688",
    "FILLER_866_3727",
    "FILLER_866_3743",
    "FILLER_866_3751",
    "FILLER_866_3782",
    "FILLER_866_3786",
    "FILLER_866_3871",
    "FILLER_866_3873",
    "FILLER_866_3914",
    "FILLER_866_3936",
    "FILLER_867_3602",
    "FILLER_867_3628",
    "FILLER_867_3638",
    "FILLER_867_3640",
    "FILLER_867_3658",
    "FILLER_867_3664",
    "FILLER_867_3666",
    "FILLER_867_3673",
    "FILLER_867_3695",
    "FILLER_867_3706",
    "FILLER_867_3728",
    "FILLER_867_3741",
    "FILLER_867_3751",
    "FILLER_867_3760",
    "FILLER_867_3773",
    "FILLER_867_3808",
    "FILLER_867_3830",
    "FILLER_867_3883",
    "FILLER_867_3905",
    "FILLER_867_3919",
    "FILLER_867_3933",
    "FILLER_867_3939",
    "FILLER_868_3640",
    "FILLER_868_3646",
    "FILLER_868_3683",
    "FILLER_868_3685",
    "FILLER_868_3691",
    "FILLER_868_3697",
    "FILLER_868_3705",
    "FILLER_868_3712",
    "FILLER_868_3732",
    "FILLER_868_3754",
    "FILLER_868_3761",
    "FILLER_868_3765",
    "FILLER_868_3769",
    "FILLER_868_3785",
    "FILLER_868_3816",
    "FILLER_868_3838",
    "FILLER_868_3860",
    "FILLER_868_3882",
    "FILLER_868_3904",
    "FILLER_868_3926",
    "FILLER_868_3948",
    "FILLER_869_3544",
    "FILLER_869_3558",
    "FILLER_869_3656",
    "FILLER_869_3658",
    "FILLER_869_3684",
    "FILLER_869_3688",
    "FILLER_869_3713",
    "FILLER_869_3719",
    "FILLER_869_3756",
    "FILLER_869_3764",
    "FILLER_869_3772",
    "FILLER_869_3778",
    "FILLER_869_3822",
    "FILLER_869_3844",
    "FILLER_869_3866",
    "FILLER_869_3888",
    "FILLER_869_3910",
    "FILLER_869_3932",
    "FILLER_870_3613",
    "FILLER_870_3627",
    "FILLER_870_3629",
    "FILLER_870_3655",
    "FILLER_870_3677",
    "FILLER_870_3691",
    "FILLER_870_3717",
    "FILLER_870_3735",
    "FILLER_870_3737",
    "FILLER_870_3751",
    "FILLER_870_3760",
    "FILLER_870_3766",
    "FILLER_870_3771",
    "FILLER_870_3775",
    "FILLER_870_3790",
    "FILLER_870_3796",
    "FILLER_870_3802",
    "FILLER_870_3824",
    "FILLER_870_3846",
    "FILLER_870_3868",
    "FILLER_870_3890",
    "FILLER_870_3912",
    "FILLER_870_3978",
    "FILLER_871_3599",
    "FILLER_871_3621",
    "FILLER_871_3632",
    "FILLER_871_3646",
    "FILLER_871_3648",
    "FILLER_871_3674",
    "FILLER_871_3706",
    "FILLER_871_3720",
    "FILLER_871_3762",
    "FILLER_871_3773",
    "FILLER_871_3789",
    "FILLER_871_3791",
    "FILLER_871_3806",
    "FILLER_871_3837",
    "FILLER_871_3859",
    "FILLER_871_3881",
    "FILLER_871_3903",
    "FILLER_871_3925",
    "FILLER_871_3947",
    "FILLER_871_3969",
    "FILLER_871_3991",
    "FILLER_872_3624",
    "FILLER_872_3646",
    "FILLER_872_3652",
    "FILLER_872_3656",
    "FILLER_872_3713",
    "FILLER_872_3723",
    "FILLER_872_3759",
    "FILLER_872_3773",
    "FILLER_872_3797",
    "FILLER_872_3819",
    "FILLER_872_3841",
    "FILLER_872_3863",
    "FILLER_872_3885",
    "FILLER_872_3907",
    "FILLER_872_3951",
    "FILLER_872_3965",
    "FILLER_872_3969",
    "FILLER_872_3977",
    "FILLER_872_3999",
    "FILLER_873_3630",
    "FILLER_873_3644",
    "FILLER_873_3660",
    "FILLER_873_3666",
    "FILLER_873_3670",
    "FILLER_873_3692",
    "FILLER_873_3698",
    "FILLER_873_3704",
    "FILLER_873_3706",
    "FILLER_873_3718",
    "FILLER_873_3724",
    "FILLER_873_3744",
    "FILLER_873_3761",
    "FILLER_873_3767",
    "FILLER_873_3769",
    "FILLER_873_3778",
    "FILLER_873_3784",
    "FILLER_873_3786",
    "FILLER_873_3809",
    "FILLER_873_3847",
    "FILLER_873_3870",
    "FILLER_873_3892",
    "FILLER_873_3936",
    "FILLER_873_3958",
    "FILLER_873_3980",
    "FILLER_873_4002",
    "FILLER_874_3672",
    "FILLER_874_3725",
    "FILLER_874_3793",
    "FILLER_874_3797",
    "FILLER_874_3811",
    "FILLER_874_3813",
    "FILLER_874_3821",
    "FILLER_874_3843",
    "FILLER_874_3865",
    "FILLER_874_3931",
    "FILLER_874_3953",
    "FILLER_874_3975",
    "FILLER_874_3997",
    "FILLER_875_3635",
    "FILLER_875_3680",
    "FILLER_875_3694",
    "FILLER_875_3698",
    "FILLER_875_3708",
    "FILLER_875_3710",
    "FILLER_875_3714",
    "FILLER_875_3718",
    "FILLER_875_3730",
    "FILLER_875_3732",
    "FILLER_875_3752",
    "FILLER_875_3762",
    "FILLER_875_3776",
    "FILLER_875_3785",
    "FILLER_875_3791",
    "FILLER_875_3829",
    "FILLER_875_3963",
    "FILLER_875_3985",
    "FILLER_875_3994",
    "FILLER_876_3669",
    "FILLER_876_3675",
    "FILLER_876_3702",
    "FILLER_876_3706",
    "FILLER_876_3727",
    "FILLER_876_3737",
    "FILLER_876_3755",
    "FILLER_876_3766",
    "FILLER_876_3780",
    "FILLER_876_3787",
    "FILLER_876_3791",
    "FILLER_876_3799",
    "FILLER_876_3821",
    "FILLER_876_3984",
    "FILLER_876_4006",
    "FILLER_877_3530",
    "FILLER_877_3642",
    "FILLER_877_3698",
    "FILLER_877_3719",
    "FILLER_877_3729",
    "FILLER_877_3754",
    "FILLER_877_3756",
    "FILLER_877_3764",
    "FILLER_877_3778",
    "FILLER_877_3974",
    "FILLER_877_3996",
    "FILLER_878_3409",
    "FILLER_878_3431",
    "FILLER_878_3483",
    "FILLER_878_3610",
    "FILLER_878_3652",
    "FILLER_878_3681",
    "FILLER_878_3703",
    "FILLER_878_3720",
    "FILLER_878_3730",
    "FILLER_878_3764",
    "FILLER_878_3768",
    "FILLER_878_3775",
    "FILLER_878_4099",
    "FILLER_879_3451",
    "FILLER_879_3532",
    "FILLER_879_3538",
    "FILLER_879_3652",
    "FILLER_879_3677",
    "FILLER_879_3691",
    "FILLER_879_3695",
    "FILLER_879_3698",
    "FILLER_879_3712",
    "FILLER_879_3716",
    "FILLER_879_3722",
    "FILLER_879_3724",
    "FILLER_879_3754",
    "FILLER_879_3798",
    "FILLER_879_3802",
    "FILLER_880_3545",
    "FILLER_880_3632",
    "FILLER_880_3713",
    "FILLER_880_3719",
    "FILLER_880_3721",
    "FILLER_880_3763",
    "FILLER_880_3767",
    "FILLER_880_4097",
    "FILLER_880_4111",
    "FILLER_881_3422",
    "FILLER_881_3613",
    "FILLER_881_3626",
    "FILLER_881_3648",
    "FILLER_881_3677",
    "FILLER_881_3698",
    "FILLER_881_3736",
    "FILLER_881_3781",
    "FILLER_881_4129",
    "FILLER_881_4151",
    "FILLER_882_3412",
    "FILLER_882_3500",
    "FILLER_882_3522",
    "FILLER_882_3654",
    "FILLER_882_3738",
    "FILLER_882_3742",
    "FILLER_882_3753",
    "FILLER_882_3770",
    "FILLER_882_4209",
    "FILLER_883_3704",
    "FILLER_883_3718",
    "FILLER_883_3755",
    "FILLER_883_3841",
    "FILLER_883_4259",
    "FILLER_883_4273",
    "FILLER_884_3728",
    "FILLER_884_3750",
    "FILLER_884_4160",
    "FILLER_885_3462",
    "FILLER_885_3484",
    "FILLER_885_3742",
    "FILLER_885_3951",
    "FILLER_885_4236",
    "FILLER_886_4160",
    "FILLER_887_3458",
    "FILLER_887_3480",
    "FILLER_887_4006",
    "FILLER_887_4108",
    "FILLER_887_4130",
    "FILLER_889_3359",
    "FILLER_890_3182",
    "FILLER_890_3204",
    "FILLER_890_3359",
    "FILLER_891_3186",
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
