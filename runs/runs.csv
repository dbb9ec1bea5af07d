run,level,rtl,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
synth_first,tmu_bank,e5e2767,synthesis,,,,,,4150,synthesis.rst
synth_first_four_banks,tmu_top,e5e2767,synthesis,,,,,,4950,synthesis.rst
synth_bank,tmu_bank,8b6ed38,synthesis,,,,,,4159,synthesis.rst
synth_three_banks,tmu_top,5f546b1,synthesis,,,,,,4521,synthesis.rst
macros_outer,tmu_bank,8b6ed38,global route,,,,9233,,,bank_macros.rst
macros_split,tmu_bank,8b6ed38,global route,,,,1682,,,bank_macros.rst
place_bank,tmu_bank,8b6ed38,global placement,51.3,0,,,,4513,bank_place.rst
place_top_placer_only,tmu_top,5f546b1,global placement,-177.2,-5066.9,,,,5453,top_place.rst
place_top_stage_arrays,tmu_top,454987d,global placement,-247.0,-444.9,,,,4600,top_place.rst
place_top_clean,tmu_top,3b56564,global placement,-146.6,-146.6,,,,4636,top_place.rst
place_top,tmu_top,19f8a9b,global placement,-86.2,-86.2,,,,4630,top_place.rst
place_bank_caps,tmu_bank,1d201d1,global placement,34.1,0,,,,,bank_place.rst
place_top_function_tree,tmu_top,3ab66d3,global placement,-193.1,-193.1,,,,,hif_port_path.rst
place_top_tree,tmu_top,36714ca,global placement,-32.4,-32.4,,,,,hif_port_path.rst
place_top_select,tmu_top,1d201d1,global placement,-26.8,-26.8,,,,,top_place.rst
coverage_top_first,tmu_top,e4c9af3,coverage,,,,,,,coverage.rst
coverage_bank_first,tmu_bank,e4c9af3,coverage,,,,,,,coverage.rst
mutants_survivors_answered,tmu_top,413de47,mutants,,,,,,,mutants.rst
mutants_top,tmu_top,281dbb7,mutants,,,,,,,mutants.rst
coverage_top,tmu_top,ad0acdf,coverage,,,,,,,coverage.rst
coverage_bank,tmu_bank,ad0acdf,coverage,,,,,,,coverage.rst
