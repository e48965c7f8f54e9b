# Exceptions of the frozen table of ECO 2, written by eco/frozen_except.py (make eco2_except)
# from the edit step's cell list, checked against the instance lists of the start and the final database.
[frozen]
reason = "ECO 2 removes the cells of the replaced cones (601)"
except = [
    "_47304_",
    "_47305_",
    "_47307_",
    "_47309_",
    "_47310_",
    "_47317_",
    "_47318_",
    "_47324_",
    "_47325_",
    "_47326_",
    "_47335_",
    "_47336_",
    "_47337_",
    "_47345_",
    "_47347_",
    "_47348_",
    "_47349_",
    "_47350_",
    "_47351_",
    "_47353_",
    "_47356_",
    "_47357_",
    "_47360_",
    "_47361_",
    "_47363_",
    "_47364_",
    "_47365_",
    "_47366_",
    "_47367_",
    "_47368_",
    "_47369_",
    "_47370_",
    "_47372_",
    "_47373_",
    "_47374_",
    "_47375_",
    "_47377_",
    "_47378_",
    "_47379_",
    "_47381_",
    "_47382_",
    "_47384_",
    "_47385_",
    "_47387_",
    "_47388_",
    "_47389_",
    "_47390_",
    "_47391_",
    "_47392_",
    "_47393_",
    "_47394_",
    "_47397_",
    "_47398_",
    "_47399_",
    "_47400_",
    "_47402_",
    "_47403_",
    "_47404_",
    "_47405_",
    "_47406_",
    "_47407_",
    "_47408_",
    "_47409_",
    "_47410_",
    "_47411_",
    "_47412_",
    "_47413_",
    "_47414_",
    "_47418_",
    "_47419_",
    "_47421_",
    "_47422_",
    "_47423_",
    "_47424_",
    "_47425_",
    "_47427_",
    "_47428_",
    "_47429_",
    "_47430_",
    "_47431_",
    "_47432_",
    "_47433_",
    "_47436_",
    "_47437_",
    "_47438_",
    "_59184_",
    "_59185_",
    "_59186_",
    "_59187_",
    "_59188_",
    "_59189_",
    "_59190_",
    "_59191_",
    "_59192_",
    "eco1_cell_0",
    "eco1_cell_1",
    "eco1_cell_10",
    "eco1_cell_100",
    "eco1_cell_101",
    "eco1_cell_102",
    "eco1_cell_103",
    "eco1_cell_104",
    "eco1_cell_105",
    "eco1_cell_106",
    "eco1_cell_107",
    "eco1_cell_108",
    "eco1_cell_109",
    "eco1_cell_11",
    "eco1_cell_110",
    "eco1_cell_111",
    "eco1_cell_112",
    "eco1_cell_113",
    "eco1_cell_114",
    "eco1_cell_115",
    "eco1_cell_116",
    "eco1_cell_117",
    "eco1_cell_118",
    "eco1_cell_119",
    "eco1_cell_12",
    "eco1_cell_120",
    "eco1_cell_121",
    "eco1_cell_122",
    "eco1_cell_123",
    "eco1_cell_124",
    "eco1_cell_125",
    "eco1_cell_126",
    "eco1_cell_127",
    "eco1_cell_128",
    "eco1_cell_129",
    "eco1_cell_13",
    "eco1_cell_130",
    "eco1_cell_131",
    "eco1_cell_132",
    "eco1_cell_133",
    "eco1_cell_134",
    "eco1_cell_135",
    "eco1_cell_136",
    "eco1_cell_137",
    "eco1_cell_138",
    "eco1_cell_139",
    "eco1_cell_14",
    "eco1_cell_140",
    "eco1_cell_141",
    "eco1_cell_142",
    "eco1_cell_143",
    "eco1_cell_144",
    "eco1_cell_145",
    "eco1_cell_146",
    "eco1_cell_147",
    "eco1_cell_148",
    "eco1_cell_149",
    "eco1_cell_15",
    "eco1_cell_150",
    "eco1_cell_151",
    "eco1_cell_152",
    "eco1_cell_153",
    "eco1_cell_154",
    "eco1_cell_155",
    "eco1_cell_156",
    "eco1_cell_157",
    "eco1_cell_158",
    "eco1_cell_159",
    "eco1_cell_16",
    "eco1_cell_160",
    "eco1_cell_161",
    "eco1_cell_162",
    "eco1_cell_163",
    "eco1_cell_164",
    "eco1_cell_165",
    "eco1_cell_166",
    "eco1_cell_167",
    "eco1_cell_168",
    "eco1_cell_169",
    "eco1_cell_170",
    "eco1_cell_171",
    "eco1_cell_172",
    "eco1_cell_173",
    "eco1_cell_174",
    "eco1_cell_175",
    "eco1_cell_176",
    "eco1_cell_177",
    "eco1_cell_178",
    "eco1_cell_179",
    "eco1_cell_180",
    "eco1_cell_181",
    "eco1_cell_182",
    "eco1_cell_183",
    "eco1_cell_184",
    "eco1_cell_185",
    "eco1_cell_186",
    "eco1_cell_187",
    "eco1_cell_188",
    "eco1_cell_189",
    "eco1_cell_190",
    "eco1_cell_191",
    "eco1_cell_192",
    "eco1_cell_193",
    "eco1_cell_194",
    "eco1_cell_195",
    "eco1_cell_196",
    "eco1_cell_197",
    "eco1_cell_198",
    "eco1_cell_199",
    "eco1_cell_2",
    "eco1_cell_20",
    "eco1_cell_200",
    "eco1_cell_201",
    "eco1_cell_202",
    "eco1_cell_203",
    "eco1_cell_204",
    "eco1_cell_205",
    "eco1_cell_206",
    "eco1_cell_207",
    "eco1_cell_208",
    "eco1_cell_209",
    "eco1_cell_21",
    "eco1_cell_210",
    "eco1_cell_211",
    "eco1_cell_212",
    "eco1_cell_213",
    "eco1_cell_214",
    "eco1_cell_215",
    "eco1_cell_216",
    "eco1_cell_217",
    "eco1_cell_218",
    "eco1_cell_219",
    "eco1_cell_22",
    "eco1_cell_220",
    "eco1_cell_221",
    "eco1_cell_222",
    "eco1_cell_223",
    "eco1_cell_224",
    "eco1_cell_225",
    "eco1_cell_226",
    "eco1_cell_227",
    "eco1_cell_228",
    "eco1_cell_229",
    "eco1_cell_23",
    "eco1_cell_230",
    "eco1_cell_231",
    "eco1_cell_232",
    "eco1_cell_233",
    "eco1_cell_24",
    "eco1_cell_242",
    "eco1_cell_243",
    "eco1_cell_244",
    "eco1_cell_245",
    "eco1_cell_246",
    "eco1_cell_247",
    "eco1_cell_248",
    "eco1_cell_249",
    "eco1_cell_25",
    "eco1_cell_250",
    "eco1_cell_251",
    "eco1_cell_252",
    "eco1_cell_253",
    "eco1_cell_254",
    "eco1_cell_255",
    "eco1_cell_256",
    "eco1_cell_257",
    "eco1_cell_258",
    "eco1_cell_259",
    "eco1_cell_26",
    "eco1_cell_260",
    "eco1_cell_261",
    "eco1_cell_262",
    "eco1_cell_263",
    "eco1_cell_264",
    "eco1_cell_265",
    "eco1_cell_266",
    "eco1_cell_267",
    "eco1_cell_268",
    "eco1_cell_269",
    "eco1_cell_27",
    "eco1_cell_270",
    "eco1_cell_271",
    "eco1_cell_272",
    "eco1_cell_273",
    "eco1_cell_274",
    "eco1_cell_275",
    "eco1_cell_276",
    "eco1_cell_277",
    "eco1_cell_278",
    "eco1_cell_279",
    "eco1_cell_28",
    "eco1_cell_280",
    "eco1_cell_281",
    "eco1_cell_282",
    "eco1_cell_283",
    "eco1_cell_284",
    "eco1_cell_285",
    "eco1_cell_286",
    "eco1_cell_287",
    "eco1_cell_288",
    "eco1_cell_289",
    "eco1_cell_29",
    "eco1_cell_290",
    "eco1_cell_291",
    "eco1_cell_292",
    "eco1_cell_293",
    "eco1_cell_294",
    "eco1_cell_295",
    "eco1_cell_296",
    "eco1_cell_297",
    "eco1_cell_298",
    "eco1_cell_299",
    "eco1_cell_3",
    "eco1_cell_30",
    "eco1_cell_300",
    "eco1_cell_301",
    "eco1_cell_302",
    "eco1_cell_303",
    "eco1_cell_304",
    "eco1_cell_305",
    "eco1_cell_306",
    "eco1_cell_307",
    "eco1_cell_308",
    "eco1_cell_309",
    "eco1_cell_31",
    "eco1_cell_310",
    "eco1_cell_311",
    "eco1_cell_312",
    "eco1_cell_313",
    "eco1_cell_314",
    "eco1_cell_315",
    "eco1_cell_316",
    "eco1_cell_317",
    "eco1_cell_318",
    "eco1_cell_319",
    "eco1_cell_32",
    "eco1_cell_320",
    "eco1_cell_321",
    "eco1_cell_322",
    "eco1_cell_323",
    "eco1_cell_324",
    "eco1_cell_325",
    "eco1_cell_326",
    "eco1_cell_327",
    "eco1_cell_328",
    "eco1_cell_329",
    "eco1_cell_33",
    "eco1_cell_330",
    "eco1_cell_331",
    "eco1_cell_332",
    "eco1_cell_333",
    "eco1_cell_334",
    "eco1_cell_335",
    "eco1_cell_336",
    "eco1_cell_337",
    "eco1_cell_338",
    "eco1_cell_339",
    "eco1_cell_34",
    "eco1_cell_340",
    "eco1_cell_341",
    "eco1_cell_342",
    "eco1_cell_343",
    "eco1_cell_344",
    "eco1_cell_345",
    "eco1_cell_346",
    "eco1_cell_347",
    "eco1_cell_348",
    "eco1_cell_349",
    "eco1_cell_35",
    "eco1_cell_350",
    "eco1_cell_351",
    "eco1_cell_352",
    "eco1_cell_353",
    "eco1_cell_354",
    "eco1_cell_355",
    "eco1_cell_356",
    "eco1_cell_357",
    "eco1_cell_36",
    "eco1_cell_363",
    "eco1_cell_364",
    "eco1_cell_365",
    "eco1_cell_366",
    "eco1_cell_37",
    "eco1_cell_370",
    "eco1_cell_371",
    "eco1_cell_372",
    "eco1_cell_373",
    "eco1_cell_374",
    "eco1_cell_375",
    "eco1_cell_376",
    "eco1_cell_377",
    "eco1_cell_378",
    "eco1_cell_379",
    "eco1_cell_38",
    "eco1_cell_380",
    "eco1_cell_381",
    "eco1_cell_382",
    "eco1_cell_383",
    "eco1_cell_384",
    "eco1_cell_385",
    "eco1_cell_386",
    "eco1_cell_387",
    "eco1_cell_388",
    "eco1_cell_389",
    "eco1_cell_39",
    "eco1_cell_390",
    "eco1_cell_391",
    "eco1_cell_392",
    "eco1_cell_393",
    "eco1_cell_394",
    "eco1_cell_395",
    "eco1_cell_396",
    "eco1_cell_397",
    "eco1_cell_398",
    "eco1_cell_399",
    "eco1_cell_4",
    "eco1_cell_40",
    "eco1_cell_400",
    "eco1_cell_401",
    "eco1_cell_402",
    "eco1_cell_403",
    "eco1_cell_404",
    "eco1_cell_405",
    "eco1_cell_406",
    "eco1_cell_407",
    "eco1_cell_408",
    "eco1_cell_409",
    "eco1_cell_41",
    "eco1_cell_410",
    "eco1_cell_411",
    "eco1_cell_412",
    "eco1_cell_413",
    "eco1_cell_414",
    "eco1_cell_415",
    "eco1_cell_416",
    "eco1_cell_417",
    "eco1_cell_418",
    "eco1_cell_419",
    "eco1_cell_420",
    "eco1_cell_421",
    "eco1_cell_422",
    "eco1_cell_423",
    "eco1_cell_424",
    "eco1_cell_425",
    "eco1_cell_426",
    "eco1_cell_427",
    "eco1_cell_428",
    "eco1_cell_429",
    "eco1_cell_430",
    "eco1_cell_431",
    "eco1_cell_432",
    "eco1_cell_433",
    "eco1_cell_434",
    "eco1_cell_435",
    "eco1_cell_436",
    "eco1_cell_437",
    "eco1_cell_438",
    "eco1_cell_439",
    "eco1_cell_440",
    "eco1_cell_441",
    "eco1_cell_442",
    "eco1_cell_443",
    "eco1_cell_444",
    "eco1_cell_445",
    "eco1_cell_446",
    "eco1_cell_447",
    "eco1_cell_448",
    "eco1_cell_449",
    "eco1_cell_450",
    "eco1_cell_451",
    "eco1_cell_452",
    "eco1_cell_453",
    "eco1_cell_454",
    "eco1_cell_455",
    "eco1_cell_456",
    "eco1_cell_457",
    "eco1_cell_458",
    "eco1_cell_459",
    "eco1_cell_460",
    "eco1_cell_461",
    "eco1_cell_462",
    "eco1_cell_463",
    "eco1_cell_464",
    "eco1_cell_465",
    "eco1_cell_466",
    "eco1_cell_467",
    "eco1_cell_468",
    "eco1_cell_469",
    "eco1_cell_478",
    "eco1_cell_479",
    "eco1_cell_480",
    "eco1_cell_481",
    "eco1_cell_482",
    "eco1_cell_483",
    "eco1_cell_484",
    "eco1_cell_5",
    "eco1_cell_6",
    "eco1_cell_61",
    "eco1_cell_62",
    "eco1_cell_63",
    "eco1_cell_64",
    "eco1_cell_65",
    "eco1_cell_66",
    "eco1_cell_67",
    "eco1_cell_68",
    "eco1_cell_69",
    "eco1_cell_7",
    "eco1_cell_70",
    "eco1_cell_71",
    "eco1_cell_72",
    "eco1_cell_73",
    "eco1_cell_74",
    "eco1_cell_75",
    "eco1_cell_76",
    "eco1_cell_77",
    "eco1_cell_78",
    "eco1_cell_79",
    "eco1_cell_8",
    "eco1_cell_81",
    "eco1_cell_86",
    "eco1_cell_87",
    "eco1_cell_89",
    "eco1_cell_9",
    "eco1_cell_91",
    "eco1_cell_92",
    "eco1_cell_95",
    "eco1_cell_96",
    "eco1_cell_97",
    "eco1_cell_98",
    "eco1_cell_99",
    "eco1_slew_1435661",
    "eco1_slew_1935666",
    "eco1_slew_2035667",
    "eco1_slew_2135668",
    "eco1_slew_2235669",
    "eco1_slew_2335670",
    "eco1_slew_2435671",
    "eco1_slew_2535672",
    "eco1_slew_2635673",
    "eco1_slew_2735674",
    "eco1_slew_2835675",
    "eco1_slew_2935676",
    "eco1_slew_3035677",
    "eco1_slew_3135678",
    "eco1_slew_3935686",
    "eco1_slew_4035687",
    "eco1_slew_4135688",
    "eco1_slew_4235689",
    "eco1_slew_4335690",
    "eco1_slew_4435691",
    "eco1_slew_4535692",
    "eco1_slew_4635693",
    "eco1_slew_4735694",
    "eco1_slew_4835695",
    "eco1_slew_4935696",
    "eco1_slew_5035697",
    "eco1_slew_5135698",
    "eco1_slew_5235699",
    "eco1_slew_5335700",
    "eco1_slew_5435701",
    "eco1_slew_5535702",
    "eco1_slew_5635703",
    "eco1_slew_5735704",
    "eco1_slew_5835705",
    "eco1_slew_5935706",
    "eco1_slew_6035707",
    "eco1_slew_6235709",
    "eco1_slew_6335710",
    "eco1_slew_6435711",
    "eco1_slew_6535712",
    "eco1_slew_6635713",
    "eco1_slew_6835715",
    "eco1_slew_6935716",
    "eco1_slew_7035717",
    "eco1_slew_7135718",
    "eco1_slew_7235719",
    "eco1_slew_7335720",
    "eco1_slew_7435721",
    "eco1_slew_7535722",
    "eco1_slew_7635723",
    "eco1_slew_7735724",
    "eco1_slew_7835725",
    "eco1_slew_7935726",
    "eco1_slew_8035727",
    "eco1_slew_8135728",
    "eco1_slew_8235729",
    "eco1_slew_8335730",
    "load_slew31083",
    "place23340",
    "place23635",
    "place23636",
    "place23790",
    "place23803",
    "place23805",
    "place23808",
    "place23813",
    "place23816",
    "place23819",
    "place24316",
    "place24461",
    "place26626",
    "place29817",
    "wire33957",
    "wire33958",
    "wire33964",
    "wire34148",
    "wire34149",
]
