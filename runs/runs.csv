run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
first,2026-12-22,b2feb24 with uncommitted RTL,place,-3.326,not measured,not measured,not measured,not run,13816
scan-enable,2026-12-22,c20c861,place,0.066,0.000,0.022,0,not run,13722
sdc-reread,2026-12-22,4973365,place,-0.037,-2.679,0.022,0,not run,13686
layer-rc,2026-12-22,4973365,place,-0.037,-2.679,0.022,not measured,not run,13686
first-gds,2026-12-23,1ca31e9,final,0.057,not read,-0.049,0,386,14457
tree-names,2026-12-23,52c8e4a,grt,not read,not read,not read,not read,not run,not read
pin-budgets,2026-12-23,3d9f37f,cts,-0.004,-0.008,-0.160,not run,not run,not read
input-hold,2026-12-23,47040b6,final,-0.037,-2.688,-0.011,0,0,14849
tree-feeds,2026-12-23,9f98869,route (stopped: out of memory beside the ECO trial),not read,not read,not read,0,not run,not read
eco-trial,2026-12-23,9f98869 on the database of input-hold,eco,-0.037,not read,0.004,not run,0,not read
tree-stock,2026-12-23,9f98869 with the stock tree builder below the root mux,cts (trial),not read,not read,not read,not run,not run,not read
closure-1,2026-12-23,fb73f94,final (sign-off cut off by a machine stop),-0.011,not read,0.005,0,0,not read
closure-2,2026-12-23,ab8e2db,eco (stopped before its result was written: the stage's script was edited while it ran),-0.022,not read,0.004,0,0,not read
closure-3,2026-12-23,89666d1,final and sign-off,0.008,not read,0.006,0,31234 (V1.M2.EN.2 and others beyond a stock block's),15280
closure-4,2026-12-23,ec22141 (ECO and final stages on the routed database of closure-3),final and sign-off,0.008,not read,0.006,0,0,15280
closure-5,2026-12-24,b82f282 (clean build folder),final (sign-off stopped once started: the old bench's build),not read,not read,not read,0,not run,not read
closure-6,2026-12-24,027505a (ECO and final on the routing of closure-5),final and sign-off,-0.022,-0.675,0.007,0,0,15286
closure-7,2026-12-24,d217bac (ECO and final on the routing of closure-5),final and sign-off (own checks stopped),0.007,0.000,0.009,0,0,15272
closure-8,2026-12-24,58c1583 (ECO and final on the routing of closure-5),final and sign-off,-0.002,-0.002,0.005,0,0,15272
closure-9,2026-12-24,c4d9212 = 1ac53da (ECO and final on the routing of closure-5),final and sign-off,0.017,0.000,0.005,0,0,15272
release-1.0,2026-12-24,f1e2de4 (clean checkout; empty build folder),final and sign-off,0.017,0.000,0.005,0,0,15272
eco1-route-1,2026-12-25,fb6ed0f (ECO-1 on the database of release-1.0),route (stopped: 1196716 violations at 30% of the first iteration),not read,not read,not read,not run,1196716 (stopped),not read
eco1-route-2,2026-12-25,59bd1df (ECO-1 on the database of release-1.0),route (stopped in the fifth iteration),not read,not read,not read,not run,9515 after the fourth iteration (stopped),not read
eco1-route-3,2026-12-25,77d92e7 (ECO-1 on the database of release-1.0),route (stopped in the fourth iteration),not read,not read,not read,not run,8818 after the third iteration (stopped),not read
eco1-route-4,2026-12-25,32a2f58 (ECO-1 on the database of release-1.0),ECO session (stopped before routing),not read,not read,not read,not run,not run,not read
eco1-route-5,2026-12-25,0fa8a7f (ECO-1 on the database of release-1.0),route (stopped after the eleventh iteration),not read,not read,not read,0,281 after the eleventh iteration (stopped),not read
eco1-route-6,2026-12-25,f2ddd36 (ECO-1 on the database of release-1.0),final and sign-off (SIGNOFF FAIL: slack and electrical),-0.056,-0.256,-0.009,0,0 (router),15275
eco1-fix-1,2026-12-25,d84689d (ECO-1 with the repair stage on the database of eco1-route-6),final and sign-off (SIGNOFF PASS),0.029,0.000,0.004,0,0 (router),15291
release-1.1,2026-12-26,3d74de3 (make eco1 from a clean checkout with an empty build folder),final (sign-off and own checks not ended at this commit; final DEF and netlist equal to eco1-fix-1's),not read,not read,not read,0,0 (router),not read
release12-1,2026-12-26,bc8b8f3 (release 1.2 sources laid out from an empty build folder),final and sign-off (SIGNOFF FAIL: electrical; one port buffer's slew 334 ps at SS),0.027,0.000,0.007,0,0 (router),15335
release12-fix-1,2026-12-26,492280d (repair stage on the database of release12-1),final and sign-off (SIGNOFF PASS),0.027,0.000,0.007,0,0 (router),15336
release-1.2,2026-12-27,5a13041 (make signoff from a clean checkout with an empty build folder),final and sign-off (SIGNOFF PASS; every database and the final DEF and netlist equal to release12-fix-1's),0.027,0.000,0.007,0,0 (router),15336
