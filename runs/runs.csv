run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
keepout_rows,floorplan,,,,,,
scan_pads,floorplan,,,,,,
topmetal2_spacing,floorplan,,,,,,
first_rtl_placement wire length,detailed placement,-3.652,-95.635,-0.054,,,526942
first_rtl_placement timing-driven,detailed placement,-1.120,-18.051,0.000,,,531055
first_rtl_placement timing-driven,global route,-0.80,-12.64,,1,,
layout_checks,global placement,,,,,,
grid_drop before,detailed placement,-1.120,-18.051,0.000,,,531055
grid_drop after,global route,-1.22,-15.75,,1,,
netlist_placement earlier netlist,detailed placement,-0.808,-11.785,-0.063,,,530752
netlist_placement,detailed placement,-0.364,-6.114,0.000,,,563984
netlist_placement stock tree,global route,-0.42,-2.58,,0,,
ci_placement 5dae47b,detailed placement,-0.751,-6.194,0.000,,,
ci_placement 3a8cee8,detailed placement,0.03,0.000,-0.003,,,583239
bank_clock_advance first placement,clock tree,0.812,0.000,0.101,,,
global_route_layers Metal2 0.65,global route,1.084,0.000,,23,,
global_route_layers Metal2 0.6,global route,1.086,0.000,,4,,
first_route stale bank latency,global route,-2.490,,,,,
first_route,clock tree,0.229,0.000,0.100,,,
first_route,global route,0.737,0.000,0.100,16,,
first_route,detailed route extracted,0.782,0.000,0.058,16,0,604573
shift_mode t1,detailed route signoff,,,-3.608,,0,
shift_mode t2,detailed route signoff,,,-0.202,,0,
shift_mode t3,detailed route signoff,,,-2.714,,0,
shift_mode t4,detailed route signoff,0.592,,0.179,,0,
shift_mode t5,detailed route signoff,0.716,,0.149,,0,
signoff_run first whole run,whole signoff,0.716,0.000,0.149,,4,693197
signoff_run second whole run,whole signoff,0.716,0.000,0.151,4,0,694267
global_route_overflow base,global route,,,,4,,
global_route_overflow a,global route,,,,7,,
global_route_overflow b,global route,,,,11,,
global_route_overflow c,global route,,,,1,,
global_route_overflow d,global route,,,,2,,
global_route_overflow e,global route,,,,0,,
shift_mode via stacks before keeping shift cells,detailed route signoff,0.831,,-1.370,,,
shift_mode via stacks with shift cells kept,detailed route signoff,0.339,,0.047,0,0,
signoff_run whole run on record,whole signoff,0.339,0.000,0.047,0,0,627726
signoff_run extra rules on the released GDS,drc with extra rules,,,,,0,
strict_antenna on the released GDS,strict antenna,,,,,0,
eco_revision1 metal change on the routed base,metal ECO,,,,,0,
eco_revision1 whole run on record,whole signoff,0.339,0.000,0.047,0,0,627726
eco_revision1 release run on a clean checkout,whole signoff,0.339,0.000,0.047,0,0,627726
speed_grade_100 release 2.0 at 10 ns,slack at 10 ns,-0.937,-41.170,0.047,,,627726
speed_grade_100 t1,detailed route,-0.301,-0.655,0.042,1,,617279
speed_grade_100 t2,detailed route,-0.102,-0.102,-0.009,,,619835
speed_grade_100 t6,detailed route,0.183,0.000,0.053,,,619320
speed_grade_100 t10,detailed route,-0.137,-0.209,0.045,,,621806
speed_grade_100 t13,detailed route,0.202,0.000,0.059,,,624941
speed_grade_100 t13 with fill,fill timing,-0.061,-0.064,,,,624941
speed_grade_100 t15 with fill,fill timing,-0.445,-1.298,,,,620040
speed_grade_100 t16 with fill,fill timing,-0.136,,,,,625371
speed_grade_100 t17 with fill,fill timing,-0.463,,,,,624507
speed_grade_100 t19,detailed route,0.260,0.000,0.091,1,,626004
speed_grade_100 t19 with fill,fill timing,-0.507,,,,,626004
speed_grade_100 t20 with fill,fill timing,-0.428,,,,,
speed_grade_100 t21 with fill,fill timing,0.325,0.000,0.101,,,626004
speed_grade_100 t21 whole run on record,whole signoff,0.260,0.000,0.091,0,0,626004
revision2 t1 85 MHz,shift hold,-18.717,,0.100,,,
revision2 t2 85 MHz,detailed route,0.265,0.000,0.078,,,
revision2 t5 85 MHz whole run on record,whole signoff,0.311,0.000,0.063,0,0,623680
revision2 t5 85 MHz with fill,fill timing,0.078,,0.089,,,623680
revision2 t5 100 MHz,detailed route,0.021,0.000,0.101,,,
revision2 t5 100 MHz with fill,fill timing,-0.126,,0.102,,,
revision2 t6 85 MHz whole run on record,whole signoff,0.305,0.000,0.068,0,0,623600
revision2 t6 85 MHz with fill,fill timing,0.069,,0.089,,,623600
revision2 t6 100 MHz before the routed ECO,detailed route,-0.075,,0.103,,,
revision2 t8 100 MHz,sign-off slack,0.175,0.000,0.098,,,628724
revision2 t8 100 MHz with fill,fill timing,0.146,,0.095,,,628724
revision2 t8 100 MHz whole run on record,whole signoff,0.175,0.000,0.098,0,0,628724
revision2 t8 100 MHz whole run on record (third),whole signoff,0.175,0.000,0.098,0,0,628724
