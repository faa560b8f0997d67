run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
placement_1,placement,0.144,0.000,-0.179,,,1940858
placement_2,placement,0.183,0.000,-0.154,,,1939944
placement_3,placement and trial global route,0.188,0.000,-0.149,452,,1939071
