run,file,column,row
default,window0.gds,2,5
default,window1.gds,6,8
default,window10.gds,4,8
default,window11.gds,12,4
default,window12.gds,14,5
default,window13.gds,10,8
default,window14.gds,8,8
default,window15.gds,8,7
default,window16.gds,10,4
default,window17.gds,15,8
default,window18.gds,4,5
default,window19.gds,3,7
default,window2.gds,12,6
default,window20.gds,6,4
default,window21.gds,6,7
default,window22.gds,8,2
default,window23.gds,0,5
default,window24.gds,0,6
default,window25.gds,9,4
default,window26.gds,4,9
default,window27.gds,15,6
default,window28.gds,16,8
default,window29.gds,5,9
default,window3.gds,1,7
default,window30.gds,6,6
default,window31.gds,3,4
default,window32.gds,0,7
default,window33.gds,15,5
default,window34.gds,5,7
default,window35.gds,0,8
default,window36.gds,11,9
default,window37.gds,16,9
default,window38.gds,8,13
default,window39.gds,0,4
default,window4.gds,10,5
default,window40.gds,16,5
default,window41.gds,9,9
default,window42.gds,8,0
default,window43.gds,7,13
default,window44.gds,1,0
default,window45.gds,2,3
default,window46.gds,2,13
default,window47.gds,13,13
default,window5.gds,2,7
default,window6.gds,3,6
default,window7.gds,12,5
default,window8.gds,9,8
default,window9.gds,5,8
seed14,window0.gds,2,6
seed14,window1.gds,2,5
seed14,window10.gds,7,9
seed14,window11.gds,12,5
seed14,window12.gds,5,8
seed14,window13.gds,13,4
seed14,window14.gds,14,5
seed14,window15.gds,10,8
seed14,window16.gds,7,4
seed14,window17.gds,11,8
seed14,window18.gds,10,4
seed14,window19.gds,5,4
seed14,window2.gds,1,6
seed14,window20.gds,12,8
seed14,window21.gds,6,5
seed14,window22.gds,12,7
seed14,window23.gds,14,7
seed14,window24.gds,15,9
seed14,window25.gds,13,7
seed14,window26.gds,0,6
seed14,window27.gds,14,4
seed14,window28.gds,3,5
seed14,window29.gds,9,4
seed14,window3.gds,6,8
seed14,window30.gds,11,7
seed14,window31.gds,15,6
seed14,window32.gds,11,5
seed14,window33.gds,5,3
seed14,window34.gds,8,9
seed14,window35.gds,6,9
seed14,window36.gds,0,7
seed14,window37.gds,7,7
seed14,window38.gds,5,7
seed14,window39.gds,8,12
seed14,window4.gds,12,6
seed14,window40.gds,3,9
seed14,window41.gds,4,6
seed14,window42.gds,5,10
seed14,window43.gds,11,10
seed14,window44.gds,5,0
seed14,window45.gds,15,13
seed14,window46.gds,2,1
seed14,window47.gds,2,13
seed14,window5.gds,10,6
seed14,window6.gds,2,7
seed14,window7.gds,14,6
seed14,window8.gds,1,4
seed14,window9.gds,13,5
seed15,window0.gds,2,5
seed15,window1.gds,1,6
seed15,window10.gds,12,5
seed15,window11.gds,5,8
seed15,window12.gds,13,4
seed15,window13.gds,10,8
seed15,window14.gds,13,8
seed15,window15.gds,8,8
seed15,window16.gds,11,8
seed15,window17.gds,9,6
seed15,window18.gds,7,8
seed15,window19.gds,5,4
seed15,window2.gds,1,5
seed15,window20.gds,12,8
seed15,window21.gds,11,2
seed15,window22.gds,14,8
seed15,window23.gds,12,7
seed15,window24.gds,4,4
seed15,window25.gds,3,7
seed15,window26.gds,6,7
seed15,window27.gds,14,7
seed15,window28.gds,13,7
seed15,window29.gds,0,6
seed15,window3.gds,12,6
seed15,window30.gds,14,4
seed15,window31.gds,3,5
seed15,window32.gds,9,4
seed15,window33.gds,5,2
seed15,window34.gds,10,7
seed15,window35.gds,11,7
seed15,window36.gds,3,8
seed15,window37.gds,8,9
seed15,window38.gds,3,4
seed15,window39.gds,8,12
seed15,window4.gds,2,4
seed15,window40.gds,5,6
seed15,window41.gds,3,9
seed15,window42.gds,9,9
seed15,window43.gds,8,10
seed15,window44.gds,14,0
seed15,window45.gds,12,13
seed15,window46.gds,1,13
seed15,window47.gds,16,13
seed15,window5.gds,10,6
seed15,window6.gds,14,6
seed15,window7.gds,13,5
seed15,window8.gds,3,6
seed15,window9.gds,7,9
seed16,window0.gds,2,6
seed16,window1.gds,2,5
seed16,window10.gds,11,4
seed16,window11.gds,11,8
seed16,window12.gds,8,7
seed16,window13.gds,9,6
seed16,window14.gds,10,4
seed16,window15.gds,7,8
seed16,window16.gds,15,8
seed16,window17.gds,11,2
seed16,window18.gds,5,5
seed16,window19.gds,12,7
seed16,window2.gds,1,6
seed16,window20.gds,6,7
seed16,window21.gds,14,7
seed16,window22.gds,8,2
seed16,window23.gds,13,7
seed16,window24.gds,14,4
seed16,window25.gds,3,5
seed16,window26.gds,5,2
seed16,window27.gds,4,9
seed16,window28.gds,10,7
seed16,window29.gds,8,5
seed16,window3.gds,1,5
seed16,window30.gds,6,9
seed16,window31.gds,15,7
seed16,window32.gds,7,7
seed16,window33.gds,5,7
seed16,window34.gds,8,12
seed16,window35.gds,11,3
seed16,window36.gds,7,10
seed16,window37.gds,12,9
seed16,window38.gds,16,9
seed16,window39.gds,8,6
seed16,window4.gds,1,7
seed16,window40.gds,0,4
seed16,window41.gds,12,10
seed16,window42.gds,5,10
seed16,window43.gds,14,0
seed16,window44.gds,4,11
seed16,window45.gds,5,0
seed16,window46.gds,2,11
seed16,window47.gds,10,13
seed16,window5.gds,2,4
seed16,window6.gds,10,6
seed16,window7.gds,1,4
seed16,window8.gds,13,5
seed16,window9.gds,12,5
seed17,window0.gds,2,5
seed17,window1.gds,1,6
seed17,window10.gds,4,8
seed17,window11.gds,7,4
seed17,window12.gds,11,4
seed17,window13.gds,11,8
seed17,window14.gds,5,4
seed17,window15.gds,6,5
seed17,window16.gds,11,2
seed17,window17.gds,5,5
seed17,window18.gds,12,7
seed17,window19.gds,3,7
seed17,window2.gds,6,8
seed17,window20.gds,9,7
seed17,window21.gds,13,7
seed17,window22.gds,0,6
seed17,window23.gds,14,4
seed17,window24.gds,3,5
seed17,window25.gds,5,2
seed17,window26.gds,4,9
seed17,window27.gds,8,5
seed17,window28.gds,6,6
seed17,window29.gds,3,4
seed17,window3.gds,1,5
seed17,window30.gds,7,7
seed17,window31.gds,5,7
seed17,window32.gds,0,8
seed17,window33.gds,7,10
seed17,window34.gds,14,9
seed17,window35.gds,11,9
seed17,window36.gds,3,9
seed17,window37.gds,7,12
seed17,window38.gds,8,0
seed17,window39.gds,11,0
seed17,window4.gds,11,6
seed17,window40.gds,14,0
seed17,window41.gds,4,11
seed17,window42.gds,4,10
seed17,window43.gds,15,10
seed17,window44.gds,11,11
seed17,window45.gds,1,10
seed17,window46.gds,12,11
seed17,window47.gds,0,2
seed17,window5.gds,2,7
seed17,window6.gds,14,6
seed17,window7.gds,3,6
seed17,window8.gds,12,5
seed17,window9.gds,5,8
