run,file,column,row
signoff,window0.gds,5,8
signoff,window1.gds,3,7
signoff,window10.gds,4,5
signoff,window11.gds,4,8
signoff,window12.gds,10,8
signoff,window13.gds,14,5
signoff,window14.gds,8,8
signoff,window15.gds,15,5
signoff,window16.gds,15,6
signoff,window17.gds,12,4
signoff,window18.gds,5,9
signoff,window19.gds,3,9
signoff,window2.gds,2,7
signoff,window20.gds,15,8
signoff,window21.gds,1,7
signoff,window22.gds,8,7
signoff,window23.gds,8,2
signoff,window24.gds,6,4
signoff,window25.gds,10,5
signoff,window26.gds,10,4
signoff,window27.gds,6,8
signoff,window28.gds,3,4
signoff,window29.gds,9,4
signoff,window3.gds,2,5
signoff,window30.gds,16,8
signoff,window31.gds,6,6
signoff,window32.gds,6,7
signoff,window33.gds,4,9
signoff,window34.gds,0,6
signoff,window35.gds,0,7
signoff,window36.gds,8,13
signoff,window37.gds,11,9
signoff,window38.gds,1,3
signoff,window39.gds,2,3
signoff,window4.gds,3,6
signoff,window40.gds,9,9
signoff,window41.gds,8,0
signoff,window42.gds,7,13
signoff,window43.gds,16,5
signoff,window44.gds,0,4
signoff,window45.gds,1,0
signoff,window46.gds,2,13
signoff,window47.gds,13,13
signoff,window5.gds,4,7
signoff,window6.gds,12,6
signoff,window7.gds,12,5
signoff,window8.gds,14,7
signoff,window9.gds,9,8
seed1,window0.gds,5,8
seed1,window1.gds,2,7
seed1,window10.gds,14,7
seed1,window11.gds,13,4
seed1,window12.gds,10,8
seed1,window13.gds,8,8
seed1,window14.gds,15,6
seed1,window15.gds,14,8
seed1,window16.gds,11,8
seed1,window17.gds,12,4
seed1,window18.gds,1,5
seed1,window19.gds,15,7
seed1,window2.gds,3,5
seed1,window20.gds,15,8
seed1,window21.gds,10,4
seed1,window22.gds,5,4
seed1,window23.gds,13,5
seed1,window24.gds,7,7
seed1,window25.gds,11,2
seed1,window26.gds,16,7
seed1,window27.gds,8,6
seed1,window28.gds,1,8
seed1,window29.gds,0,6
seed1,window3.gds,2,6
seed1,window30.gds,8,1
seed1,window31.gds,2,9
seed1,window32.gds,5,1
seed1,window33.gds,0,7
seed1,window34.gds,12,9
seed1,window35.gds,2,2
seed1,window36.gds,1,2
seed1,window37.gds,5,7
seed1,window38.gds,0,8
seed1,window39.gds,5,13
seed1,window4.gds,4,6
seed1,window40.gds,16,5
seed1,window41.gds,12,3
seed1,window42.gds,15,0
seed1,window43.gds,10,3
seed1,window44.gds,1,11
seed1,window45.gds,9,10
seed1,window46.gds,6,11
seed1,window47.gds,0,13
seed1,window5.gds,4,7
seed1,window6.gds,8,4
seed1,window7.gds,11,6
seed1,window8.gds,12,7
seed1,window9.gds,3,8
seed2,window0.gds,5,8
seed2,window1.gds,3,7
seed2,window10.gds,13,7
seed2,window11.gds,2,4
seed2,window12.gds,9,7
seed2,window13.gds,9,8
seed2,window14.gds,4,5
seed2,window15.gds,14,6
seed2,window16.gds,13,8
seed2,window17.gds,15,6
seed2,window18.gds,14,8
seed2,window19.gds,14,4
seed2,window2.gds,3,5
seed2,window20.gds,7,8
seed2,window21.gds,11,8
seed2,window22.gds,11,7
seed2,window23.gds,15,7
seed2,window24.gds,3,9
seed2,window25.gds,1,7
seed2,window26.gds,8,2
seed2,window27.gds,15,9
seed2,window28.gds,10,4
seed2,window29.gds,9,4
seed2,window3.gds,4,6
seed2,window30.gds,6,6
seed2,window31.gds,4,9
seed2,window32.gds,8,6
seed2,window33.gds,7,10
seed2,window34.gds,9,5
seed2,window35.gds,8,12
seed2,window36.gds,8,11
seed2,window37.gds,14,9
seed2,window38.gds,11,9
seed2,window39.gds,1,3
seed2,window4.gds,3,6
seed2,window40.gds,7,5
seed2,window41.gds,7,6
seed2,window42.gds,5,10
seed2,window43.gds,16,5
seed2,window44.gds,15,13
seed2,window45.gds,4,10
seed2,window46.gds,1,11
seed2,window47.gds,16,13
seed2,window5.gds,4,7
seed2,window6.gds,7,9
seed2,window7.gds,3,8
seed2,window8.gds,13,6
seed2,window9.gds,10,7
seed3,window0.gds,5,8
seed3,window1.gds,2,5
seed3,window10.gds,9,8
seed3,window11.gds,4,5
seed3,window12.gds,4,8
seed3,window13.gds,13,4
seed3,window14.gds,13,8
seed3,window15.gds,15,5
seed3,window16.gds,7,8
seed3,window17.gds,1,5
seed3,window18.gds,8,7
seed3,window19.gds,8,2
seed3,window2.gds,3,6
seed3,window20.gds,15,9
seed3,window21.gds,3,4
seed3,window22.gds,9,4
seed3,window23.gds,13,5
seed3,window24.gds,8,3
seed3,window25.gds,8,5
seed3,window26.gds,16,8
seed3,window27.gds,8,6
seed3,window28.gds,5,2
seed3,window29.gds,0,6
seed3,window3.gds,4,7
seed3,window30.gds,9,5
seed3,window31.gds,8,12
seed3,window32.gds,15,4
seed3,window33.gds,0,7
seed3,window34.gds,7,11
seed3,window35.gds,2,3
seed3,window36.gds,7,6
seed3,window37.gds,11,0
seed3,window38.gds,2,10
seed3,window39.gds,5,13
seed3,window4.gds,12,5
seed3,window40.gds,10,9
seed3,window41.gds,0,4
seed3,window42.gds,14,1
seed3,window43.gds,1,1
seed3,window44.gds,12,0
seed3,window45.gds,3,3
seed3,window46.gds,1,9
seed3,window47.gds,0,11
seed3,window5.gds,7,9
seed3,window6.gds,11,6
seed3,window7.gds,11,5
seed3,window8.gds,10,7
seed3,window9.gds,13,7
seed4,window0.gds,2,7
seed4,window1.gds,3,5
seed4,window10.gds,7,4
seed4,window11.gds,7,9
seed4,window12.gds,12,7
seed4,window13.gds,3,8
seed4,window14.gds,1,6
seed4,window15.gds,13,7
seed4,window16.gds,14,7
seed4,window17.gds,2,4
seed4,window18.gds,9,7
seed4,window19.gds,13,4
seed4,window2.gds,2,5
seed4,window20.gds,14,5
seed4,window21.gds,10,6
seed4,window22.gds,8,8
seed4,window23.gds,14,4
seed4,window24.gds,7,8
seed4,window25.gds,3,9
seed4,window26.gds,1,7
seed4,window27.gds,15,9
seed4,window28.gds,10,5
seed4,window29.gds,10,4
seed4,window3.gds,2,6
seed4,window30.gds,3,4
seed4,window31.gds,9,4
seed4,window32.gds,5,4
seed4,window33.gds,8,5
seed4,window34.gds,8,6
seed4,window35.gds,2,9
seed4,window36.gds,9,5
seed4,window37.gds,8,9
seed4,window38.gds,0,7
seed4,window39.gds,12,9
seed4,window4.gds,4,6
seed4,window40.gds,16,9
seed4,window41.gds,11,10
seed4,window42.gds,9,9
seed4,window43.gds,11,11
seed4,window44.gds,4,10
seed4,window45.gds,15,12
seed4,window46.gds,13,3
seed4,window47.gds,14,10
seed4,window5.gds,3,6
seed4,window6.gds,4,7
seed4,window7.gds,12,6
seed4,window8.gds,12,5
seed4,window9.gds,8,4
