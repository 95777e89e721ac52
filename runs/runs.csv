run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,commit
synthesis-1,hwb_bank,1_synth,-598.3,-54590.4,,,,1632.6,b958f5a
synthesis-1,hwb_top,1_synth,-227.0,-134789.5,,,,6380.5,b958f5a
bank-place-1,hwb_bank,3_place,-602.4,-53407.9,-6.7,153,,1955.3,0ca94fc
top-place-1,hwb_top,3_place,-357.2,-82433.1,53.7,480,,8313.8,0ca94fc
top-place-2,hwb_top,3_place,-298.7,-59047.8,44.0,1021,,8321.0,35565bb
bank-place-2,hwb_bank,3_place,78.0,0.0,-6.9,2522,,1287.2,c83dd4f
top-place-3,hwb_top,3_place,-150.5,-43251.0,14.2,1383,,7354.5,c83dd4f
top-place-4,hwb_top,3_place,-89.2,-20293.1,24.4,975,,7572.8,c83dd4f
top-place-5,hwb_top,3_place,-43.9,-8811.0,33.3,229,,7050.8,dd6b9be
top-place-6,hwb_top,3_place,-35.7,-148.7,27.2,440,,6972.3,306361f
top-place-7,hwb_top,3_place,-120.2,-13134.5,31.1,1220,,6940.4,306361f
bank-route-1,hwb_bank,4_cts,119.9,0.0,10.2,,,1375.8,57d2c48
bank-route-1,hwb_bank,5_route,103.2,0.0,13.0,2704,0,1392.7,57d2c48
bank-signoff-1,hwb_bank,signoff,116.6,0.0,9.9,,0,1300.8,1163387
bank-signoff-2,hwb_bank,signoff,125.5,0.0,12.6,,0,1294.8,57d2c48
bank-eco-1,hwb_bank,6_eco,101.3,0.0,17.5,,0,,57d2c48
bank-signoff-3,hwb_bank,signoff,93.3,0.0,0.6,,0,1289.3,4904ed3
top-route-1,hwb_top,5_route,-625.3,-345964.2,-14.3,2670,336,7692.2,57d2c48
top-route-2,hwb_top,5_route,-155.6,-65833.4,-53.6,1464,4,8100.6,08bf8d8
top-route-3,hwb_top,4_cts,-36.5,-63.6,10.0,,,7280.9,4904ed3
top-route-3,hwb_top,5_route,-164.0,-39044.9,-21.5,1790,0,8297.0,4904ed3
top-signoff-2,hwb_top,signoff,-152.7,-32480.0,-22.6,,7926,8059.4,4904ed3
top-eco-1,hwb_top,6_eco,-161.8,-36785.6,-42.2,,0,,a1a1897
top-signoff-3,hwb_top,signoff,-152.7,-32480.0,-22.6,,7926,8059.4,4904ed3
top-place-8,hwb_top,3_place,-113.2,-2273.3,19.0,710,,6973.1,f52f6d0
top-place-9,hwb_top,3_place,-248.4,-5968.8,35.0,112,,7118.4,f52f6d0
top-place-10,hwb_top,3_place,-307.2,-116575.3,34.4,,,8885.7,f52f6d0
top-place-11,hwb_top,3_place,-320.2,-153767.8,34.8,,,7958.6,f52f6d0
top-place-12,hwb_top,3_place,0.3,0.0,33.2,,,7234.8,f52f6d0
top-place-12,hwb_top,4_cts,-56.1,-208.9,10.1,,,7636.1,f52f6d0
top-place-13,hwb_top,3_place,-137.2,-5248.5,33.2,,,7485.2,f52f6d0
top-place-14,hwb_top,3_place,-136.3,-3141.3,12.8,13343,,7165.8,f52f6d0
top-place-15,hwb_top,3_place,-776.5,-330651.3,30.7,23519,,7461.9,f52f6d0
top-place-16,hwb_top,3_place,-7.7,-7.7,33.8,11307,,7052.3,f52f6d0
top-place-16,hwb_top,4_cts,-67.6,-150.3,10.0,,,7146.1,f52f6d0
top-route-4,hwb_top,3_place,-38.7,-38.7,38.9,,,,2d59968
top-route-4,hwb_top,4_cts,-103.5,-976.9,8.2,,,,2d59968
top-route-4,hwb_top,5_groute,-482.4,-139578.0,-12.1,,,,2d59968
top-route-5,hwb_top,3_place,-76.1,-899.1,38.2,,,,2d59968
top-route-5,hwb_top,4_cts,-141.0,-5178.5,2.1,,,,2d59968
top-route-5,hwb_top,5_groute,-388.5,-82656.2,-19.5,,,,2d59968
top-route-6,hwb_top,3_place,30.5,0.0,34.3,,,,4d06cac
top-route-6,hwb_top,4_cts,-48.9,-157.7,10.0,,,,4d06cac
top-route-6,hwb_top,5_route,-253.2,-173880.3,3.8,,0,,4d06cac
top-route-7,hwb_top,5_route,-230.7,-167911.5,-7.3,,0,,46b339e
top-route-8,hwb_top,3_place,34.9,0.0,38.0,1203,,7123.8,257a366
top-route-8,hwb_top,4_cts,-53.5,-119.8,10.0,,,7216.4,257a366
top-route-8,hwb_top,5_groute,-260.5,-65938.3,-37.1,,,7216.4,257a366
top-route-8,hwb_top,5_route,-37.2,-1262.1,10.1,,0,8299.8,257a366
bank-signoff-4,hwb_bank,signoff,93.3,0.0,0.6,,0,1289.3,257a366
top-signoff-4,hwb_top,signoff,-26.3,-362.7,2.4,,6968,8062.2,257a366
top-route-9,hwb_top,3_place,55.1,0.0,31.8,,,6980.5,284dbc8
top-route-9,hwb_top,4_cts,-8.6,-8.6,10.0,,,7176.2,284dbc8
top-route-9,hwb_top,5_groute,-158.8,-19489.8,-21.4,,,7176.2,284dbc8
top-route-9,hwb_top,5_route,13.7,0.0,10.1,,0,8023.3,284dbc8
top-signoff-5,hwb_top,signoff,18.0,0.0,9.5,,,7785.9,284dbc8
top-route-10,hwb_top,5_route,18.1,0.0,-3.6,,111,7886.8,
top-route-11,hwb_top,5_route,10.7,0.0,10.4,,111,8083.2,
top-route-12,hwb_top,5_route,5.1,0.0,10.0,,0,,
top-route-13,hwb_top,5_route,4.0,0.0,1.5,,0,7947.3,57280c4
bank-signoff-5,hwb_bank,signoff,121.6,0.0,12.7,,0,1306.6,284dbc8
bank-signoff-6,hwb_bank,signoff,121.6,0.0,12.7,,0,1306.6,1537912
top-eco-1,hwb_top,6_eco,-3.8,-5.0,10.4,,0,,7ae4b2c
top-signoff-6,hwb_top,signoff,16.9,0.0,8.3,,628,7886.2,1537912
bank-signoff-7,hwb_bank,signoff,121.6,0.0,12.7,,0,1306.6,eca6eab
top-signoff-7,hwb_top,signoff,16.9,0.0,8.3,,628,7886.2,eca6eab
bank-signoff-8,hwb_bank,signoff,121.6,0.0,12.7,,0,1306.6,c4f8faf
top-signoff-8,hwb_top,signoff,16.9,0.0,8.3,,628,7886.2,c4f8faf
bank-signoff-9,hwb_bank,signoff,121.6,0.0,12.7,,0,1306.6,3071951
top-signoff-9,hwb_top,signoff,16.9,0.0,8.3,,628,7886.2,5962b04
bank-signoff-10,hwb_bank,signoff,121.6,0.0,12.7,,0,1306.6,a7908f2
top-signoff-10,hwb_top,signoff,16.9,0.0,8.3,,628,7886.2,a7908f2
top-route-14,hwb_top,5_groute,-251.7,-54441.2,-52.1,,,,e9483fd
top-route-14,hwb_top,5_route,-51.4,-2906.6,-35.4,,0,,e9483fd
top-route-15,hwb_top,5_groute,-113.4,-13450.1,-12.4,,,,b88fafb
top-route-15,hwb_top,5_route,-114.3,-49605.6,2.5,,0,,b88fafb
top-route-16,hwb_top,5_groute,-120.9,-30300.4,-11.6,0,,,bbdc012
top-route-16,hwb_top,5_route,,,,113486,,,bbdc012
top-route-17,hwb_top,5_groute,-168.5,-20226.6,-16.9,0,,7243.6,7c2b94a
top-route-17,hwb_top,5_route,0.8,0.0,10.1,,0,8189.8,7c2b94a
top-eco-1,hwb_top,6_eco,0.7,0.0,10.2,,0,,7c2b94a
top-eco-2,hwb_top,6_eco,-2.6,-2.6,10.1,,0,,7c2b94a+trial
top-eco-3,hwb_top,6_eco,-0.5,-0.5,10.1,,0,,7c2b94a+trial
top-route-18,hwb_top,5_groute,-162.4,-20510.9,-6.3,0,,7243.6,7c2b94a+trial
top-route-18,hwb_top,5_route,-59.8,-5446.0,6.8,,0,8229.6,7c2b94a+trial
top-eco-4,hwb_top,6_eco,0.8,0.0,10.2,,0,,d6dccb8
top-eco-5,hwb_top,6_eco,0.6,0.0,4.0,,0,,d6dccb8+trial
top-eco-6,hwb_top,6_eco,-2.2,-5.5,6.6,,0,,40c0a15
bank-signoff-11,hwb_bank,signoff,121.6,0.0,12.7,,0,1306.6,448aaf0
top-signoff-11,hwb_top,signoff,9.5,0.0,6.0,,644,8045.9,448aaf0
top-signoff-12,hwb_top,signoff,9.5,0.0,6.0,,644,8045.9,448aaf0
top-drc-13,hwb_top,drc,,,,,644,,448aaf0
bank-signoff-12,hwb_bank,signoff,121.6,0.0,12.7,,0,1306.6,448aaf0
top-signoff-14,hwb_top,signoff,9.5,0.0,6.0,,644,8045.9,448aaf0
top-route-19,hwb_top,5_groute,-183.6,-43820.9,-12.6,0,,7285.9,10a5efe
top-route-19,hwb_top,5_route,-121.2,-13005.1,5.6,,0,8285.0,10a5efe
top-eco-7,hwb_top,6_eco,-42.9,-2420.4,5.5,,0,,10a5efe
top-route-20,hwb_top,5_route,19.5,0.0,10.1,,0,8296.3,10a5efe+trial
top-route-21,hwb_top,5_groute,-183.6,-43820.9,-12.6,0,,7285.9,6213d14
top-route-21,hwb_top,5_route,19.5,0.0,10.1,,0,8296.3,6213d14
top-eco-8,hwb_top,6_eco,19.1,0.0,10.2,,0,,6213d14
bank-signoff-13,hwb_bank,signoff,121.6,0.0,12.7,,0,1306.6,6213d14
top-signoff-15,hwb_top,signoff,23.3,0.0,8.8,,640,8065.7,6213d14
bank-signoff-14,hwb_bank,signoff,121.6,0.0,12.7,,0,1306.6,ac166dd
top-signoff-16,hwb_top,signoff,23.3,0.0,8.8,,640,8065.7,ac166dd
top-signoff-17,hwb_top,signoff,23.3,0.0,8.8,,640,8065.7,ac166dd
bank-signoff-15,hwb_bank,signoff,121.6,0.0,12.7,,0,1306.6,6f06ce5
top-signoff-18,hwb_top,signoff,23.3,0.0,8.8,,640,8065.7,6f06ce5
bank-signoff-16,hwb_bank,signoff,121.6,0.0,12.7,,0,1306.6,fd3e353
top-signoff-19,hwb_top,signoff,23.3,0.0,8.8,,640,8065.7,fd3e353
bank-drc-17,hwb_bank,drc,,,,,0,,fd3e353
bank-drc-18,hwb_bank,drc,,,,,0,,fd3e353
bank-drc-19,hwb_bank,drc,,,,,0,,fd3e353
bank-drc-20,hwb_bank,drc,,,,,0,,fd3e353
bank-drc-21,hwb_bank,drc,,,,,0,,fd3e353
bank-drc-22,hwb_bank,drc,,,,,0,,fd3e353
top-drc-20,hwb_top,drc,,,,,556,,fd3e353
top-drc-21,hwb_top,drc,,,,,448,,fd3e353
top-drc-22,hwb_top,drc,,,,,566,,fd3e353
top-drc-23,hwb_top,drc,,,,,610,,fd3e353
top-drc-24,hwb_top,drc,,,,,552,,fd3e353
top-bench-25,hwb_top,bench,,,,,,,4870862
bank-signoff-23,hwb_bank,signoff,121.6,0.0,12.7,,0,1306.6,4870862
top-signoff-26,hwb_top,signoff,23.3,0.0,8.8,,640,8065.7,4870862
bank-drc-24,hwb_bank,drc,,,,,0,,fd3e353
bank-drc-25,hwb_bank,drc,,,,,0,,fd3e353
bank-drc-26,hwb_bank,drc,,,,,0,,fd3e353
top-drc-27,hwb_top,drc,,,,,574,,fd3e353
top-drc-28,hwb_top,drc,,,,,598,,fd3e353
top-drc-29,hwb_top,drc,,,,,448,,fd3e353
bank-signoff-27,hwb_bank,signoff,121.6,0.0,12.7,,0,1306.6,1dfa2c2
top-signoff-30,hwb_top,signoff,23.3,0.0,8.8,,640,8065.7,1dfa2c2
bank-drc-28,hwb_bank,drc,,,,,0,,fd3e353
bank-drc-29,hwb_bank,drc,,,,,0,,fd3e353
bank-drc-30,hwb_bank,drc,,,,,0,,fd3e353
bank-drc-31,hwb_bank,drc,,,,,0,,fd3e353
top-drc-31,hwb_top,drc,,,,,426,,fd3e353
top-drc-32,hwb_top,drc,,,,,510,,fd3e353
top-drc-33,hwb_top,drc,,,,,512,,fd3e353
top-drc-34,hwb_top,drc,,,,,532,,fd3e353
bank-signoff-32,hwb_bank,signoff,121.6,0.0,12.7,,0,1306.6,50841e2
top-signoff-35,hwb_top,signoff,23.3,0.0,8.8,,640,8065.7,50841e2
bank-signoff-33,hwb_bank,signoff,121.6,0.0,12.7,,0,1306.6,2aef871
top-signoff-36,hwb_top,signoff,23.3,0.0,8.8,,640,8065.7,2aef871
bank-signoff-34,hwb_bank,signoff,121.6,0.0,12.7,,0,1306.6,61f4ac1
top-signoff-37,hwb_top,signoff,23.3,0.0,8.8,,640,8065.7,61f4ac1
bank-signoff-35,hwb_bank,signoff,121.6,0.0,12.7,,0,1306.6,367caaa
top-signoff-38,hwb_top,signoff,3.0,0.0,4.7,,632,7903.0,367caaa
top-eco-39,hwb_top,6_eco,9.9,0.0,5.0,,,,9c06467
top-signoff-40,hwb_top,signoff,15.7,0.0,4.8,,632,7902.5,9c06467
bank-signoff-36,hwb_bank,signoff,121.6,0.0,12.7,,0,1306.6,9c06467
bank-signoff-37,hwb_bank,signoff,121.6,0.0,12.7,,0,1306.6,363bc25
top-signoff-41,hwb_top,signoff,15.7,0.0,4.8,,632,7902.5,363bc25
