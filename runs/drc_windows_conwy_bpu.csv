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
release,window0.gds,2,5
release,window1.gds,6,8
release,window10.gds,4,8
release,window11.gds,12,4
release,window12.gds,14,5
release,window13.gds,10,8
release,window14.gds,8,8
release,window15.gds,8,7
release,window16.gds,10,4
release,window17.gds,15,8
release,window18.gds,4,5
release,window19.gds,3,7
release,window2.gds,12,6
release,window20.gds,6,4
release,window21.gds,6,7
release,window22.gds,8,2
release,window23.gds,0,5
release,window24.gds,0,6
release,window25.gds,9,4
release,window26.gds,4,9
release,window27.gds,15,6
release,window28.gds,16,8
release,window29.gds,5,9
release,window3.gds,1,7
release,window30.gds,6,6
release,window31.gds,3,4
release,window32.gds,0,7
release,window33.gds,15,5
release,window34.gds,5,7
release,window35.gds,0,8
release,window36.gds,11,9
release,window37.gds,16,9
release,window38.gds,8,13
release,window39.gds,0,4
release,window4.gds,10,5
release,window40.gds,16,5
release,window41.gds,9,9
release,window42.gds,8,0
release,window43.gds,7,13
release,window44.gds,1,0
release,window45.gds,2,3
release,window46.gds,2,13
release,window47.gds,13,13
release,window5.gds,2,7
release,window6.gds,3,6
release,window7.gds,12,5
release,window8.gds,9,8
release,window9.gds,5,8
seed1,window0.gds,2,6
seed1,window1.gds,1,5
seed1,window10.gds,8,4
seed1,window11.gds,8,8
seed1,window12.gds,11,8
seed1,window13.gds,10,4
seed1,window14.gds,15,8
seed1,window15.gds,5,4
seed1,window16.gds,5,5
seed1,window17.gds,14,8
seed1,window18.gds,11,2
seed1,window19.gds,12,7
seed1,window2.gds,11,6
seed1,window20.gds,4,4
seed1,window21.gds,14,7
seed1,window22.gds,0,5
seed1,window23.gds,0,6
seed1,window24.gds,3,5
seed1,window25.gds,15,6
seed1,window26.gds,3,8
seed1,window27.gds,16,7
seed1,window28.gds,16,6
seed1,window29.gds,0,7
seed1,window3.gds,2,4
seed1,window30.gds,15,7
seed1,window31.gds,7,7
seed1,window32.gds,5,7
seed1,window33.gds,0,8
seed1,window34.gds,12,9
seed1,window35.gds,5,1
seed1,window36.gds,4,7
seed1,window37.gds,8,6
seed1,window38.gds,16,5
seed1,window39.gds,8,10
seed1,window4.gds,2,7
seed1,window40.gds,4,11
seed1,window41.gds,5,13
seed1,window42.gds,12,3
seed1,window43.gds,15,0
seed1,window44.gds,1,11
seed1,window45.gds,9,10
seed1,window46.gds,6,11
seed1,window47.gds,0,13
seed1,window5.gds,13,5
seed1,window6.gds,5,8
seed1,window7.gds,13,4
seed1,window8.gds,12,4
seed1,window9.gds,10,8
seed2,window0.gds,1,7
seed2,window1.gds,2,4
seed2,window10.gds,11,8
seed2,window11.gds,9,5
seed2,window12.gds,10,4
seed2,window13.gds,7,8
seed2,window14.gds,14,8
seed2,window15.gds,4,5
seed2,window16.gds,3,7
seed2,window17.gds,9,7
seed2,window18.gds,8,2
seed2,window19.gds,15,9
seed2,window2.gds,10,5
seed2,window20.gds,13,7
seed2,window21.gds,14,4
seed2,window22.gds,3,5
seed2,window23.gds,9,4
seed2,window24.gds,4,9
seed2,window25.gds,10,7
seed2,window26.gds,11,7
seed2,window27.gds,15,6
seed2,window28.gds,7,5
seed2,window29.gds,3,8
seed2,window3.gds,14,6
seed2,window30.gds,16,6
seed2,window31.gds,6,6
seed2,window32.gds,15,7
seed2,window33.gds,8,12
seed2,window34.gds,7,10
seed2,window35.gds,8,11
seed2,window36.gds,14,9
seed2,window37.gds,11,9
seed2,window38.gds,3,9
seed2,window39.gds,4,7
seed2,window4.gds,13,6
seed2,window40.gds,16,5
seed2,window41.gds,4,6
seed2,window42.gds,5,10
seed2,window43.gds,4,10
seed2,window44.gds,5,13
seed2,window45.gds,15,13
seed2,window46.gds,1,11
seed2,window47.gds,16,13
seed2,window5.gds,3,6
seed2,window6.gds,7,9
seed2,window7.gds,9,8
seed2,window8.gds,5,8
seed2,window9.gds,13,8
seed3,window0.gds,2,5
seed3,window1.gds,1,5
seed3,window10.gds,5,8
seed3,window11.gds,4,8
seed3,window12.gds,13,4
seed3,window13.gds,13,8
seed3,window14.gds,8,7
seed3,window15.gds,9,5
seed3,window16.gds,7,8
seed3,window17.gds,4,5
seed3,window18.gds,8,2
seed3,window19.gds,15,9
seed3,window2.gds,11,6
seed3,window20.gds,0,5
seed3,window21.gds,13,7
seed3,window22.gds,0,6
seed3,window23.gds,9,4
seed3,window24.gds,5,2
seed3,window25.gds,10,7
seed3,window26.gds,8,3
seed3,window27.gds,8,5
seed3,window28.gds,5,3
seed3,window29.gds,16,8
seed3,window3.gds,10,6
seed3,window30.gds,3,4
seed3,window31.gds,0,7
seed3,window32.gds,15,5
seed3,window33.gds,8,12
seed3,window34.gds,5,6
seed3,window35.gds,4,7
seed3,window36.gds,0,4
seed3,window37.gds,11,0
seed3,window38.gds,5,13
seed3,window39.gds,10,9
seed3,window4.gds,1,4
seed3,window40.gds,7,6
seed3,window41.gds,9,3
seed3,window42.gds,14,1
seed3,window43.gds,12,0
seed3,window44.gds,3,3
seed3,window45.gds,1,1
seed3,window46.gds,1,9
seed3,window47.gds,0,11
seed3,window5.gds,13,5
seed3,window6.gds,3,6
seed3,window7.gds,7,9
seed3,window8.gds,12,5
seed3,window9.gds,9,8
seed4,window0.gds,2,6
seed4,window1.gds,2,5
seed4,window10.gds,1,4
seed4,window11.gds,13,5
seed4,window12.gds,3,6
seed4,window13.gds,7,9
seed4,window14.gds,12,5
seed4,window15.gds,13,4
seed4,window16.gds,14,5
seed4,window17.gds,7,4
seed4,window18.gds,8,4
seed4,window19.gds,8,8
seed4,window2.gds,1,6
seed4,window20.gds,9,5
seed4,window21.gds,10,4
seed4,window22.gds,7,8
seed4,window23.gds,5,4
seed4,window24.gds,5,5
seed4,window25.gds,12,7
seed4,window26.gds,9,7
seed4,window27.gds,14,7
seed4,window28.gds,15,9
seed4,window29.gds,0,5
seed4,window3.gds,1,5
seed4,window30.gds,13,7
seed4,window31.gds,14,4
seed4,window32.gds,9,4
seed4,window33.gds,7,5
seed4,window34.gds,3,8
seed4,window35.gds,8,9
seed4,window36.gds,3,4
seed4,window37.gds,0,7
seed4,window38.gds,0,8
seed4,window39.gds,12,9
seed4,window4.gds,12,6
seed4,window40.gds,16,9
seed4,window41.gds,3,9
seed4,window42.gds,4,7
seed4,window43.gds,9,9
seed4,window44.gds,11,10
seed4,window45.gds,4,10
seed4,window46.gds,13,3
seed4,window47.gds,14,10
seed4,window5.gds,1,7
seed4,window6.gds,2,4
seed4,window7.gds,10,6
seed4,window8.gds,10,5
seed4,window9.gds,2,7
seed5,window0.gds,2,6
seed5,window1.gds,2,5
seed5,window10.gds,12,5
seed5,window11.gds,14,5
seed5,window12.gds,11,4
seed5,window13.gds,8,7
seed5,window14.gds,9,6
seed5,window15.gds,10,4
seed5,window16.gds,15,8
seed5,window17.gds,5,4
seed5,window18.gds,12,8
seed5,window19.gds,6,5
seed5,window2.gds,1,6
seed5,window20.gds,11,2
seed5,window21.gds,12,7
seed5,window22.gds,6,4
seed5,window23.gds,14,7
seed5,window24.gds,8,2
seed5,window25.gds,0,5
seed5,window26.gds,13,7
seed5,window27.gds,14,4
seed5,window28.gds,3,5
seed5,window29.gds,4,9
seed5,window3.gds,6,8
seed5,window30.gds,10,7
seed5,window31.gds,7,5
seed5,window32.gds,3,8
seed5,window33.gds,16,6
seed5,window34.gds,5,9
seed5,window35.gds,6,6
seed5,window36.gds,0,7
seed5,window37.gds,5,7
seed5,window38.gds,8,12
seed5,window39.gds,12,9
seed5,window4.gds,12,6
seed5,window40.gds,16,9
seed5,window41.gds,7,12
seed5,window42.gds,11,13
seed5,window43.gds,14,0
seed5,window44.gds,7,13
seed5,window45.gds,5,12
seed5,window46.gds,4,2
seed5,window47.gds,14,1
seed5,window5.gds,10,6
seed5,window6.gds,10,5
seed5,window7.gds,2,7
seed5,window8.gds,1,4
seed5,window9.gds,13,6
seed6,window0.gds,2,6
seed6,window1.gds,2,5
seed6,window10.gds,11,4
seed6,window11.gds,13,8
seed6,window12.gds,8,4
seed6,window13.gds,8,7
seed6,window14.gds,15,8
seed6,window15.gds,5,4
seed6,window16.gds,14,8
seed6,window17.gds,12,7
seed6,window18.gds,4,5
seed6,window19.gds,3,7
seed6,window2.gds,1,5
seed6,window20.gds,9,7
seed6,window21.gds,8,2
seed6,window22.gds,0,6
seed6,window23.gds,10,7
seed6,window24.gds,11,7
seed6,window25.gds,16,6
seed6,window26.gds,16,8
seed6,window27.gds,8,9
seed6,window28.gds,3,4
seed6,window29.gds,0,7
seed6,window3.gds,10,5
seed6,window30.gds,8,12
seed6,window31.gds,11,3
seed6,window32.gds,8,11
seed6,window33.gds,2,8
seed6,window34.gds,11,1
seed6,window35.gds,8,13
seed6,window36.gds,12,10
seed6,window37.gds,9,9
seed6,window38.gds,11,10
seed6,window39.gds,8,10
seed6,window4.gds,1,4
seed6,window40.gds,4,11
seed6,window41.gds,12,13
seed6,window42.gds,9,3
seed6,window43.gds,15,12
seed6,window44.gds,9,2
seed6,window45.gds,12,0
seed6,window46.gds,2,13
seed6,window47.gds,7,2
seed6,window5.gds,13,5
seed6,window6.gds,7,9
seed6,window7.gds,12,5
seed6,window8.gds,4,8
seed6,window9.gds,12,4
seed7,window0.gds,2,6
seed7,window1.gds,2,5
seed7,window10.gds,10,8
seed7,window11.gds,7,4
seed7,window12.gds,13,8
seed7,window13.gds,9,6
seed7,window14.gds,10,4
seed7,window15.gds,6,5
seed7,window16.gds,11,2
seed7,window17.gds,12,7
seed7,window18.gds,14,7
seed7,window19.gds,8,2
seed7,window2.gds,6,8
seed7,window20.gds,15,9
seed7,window21.gds,13,7
seed7,window22.gds,0,6
seed7,window23.gds,9,4
seed7,window24.gds,4,9
seed7,window25.gds,8,3
seed7,window26.gds,11,5
seed7,window27.gds,3,8
seed7,window28.gds,8,5
seed7,window29.gds,16,6
seed7,window3.gds,12,6
seed7,window30.gds,6,9
seed7,window31.gds,8,12
seed7,window32.gds,0,8
seed7,window33.gds,2,8
seed7,window34.gds,14,9
seed7,window35.gds,12,9
seed7,window36.gds,11,9
seed7,window37.gds,16,9
seed7,window38.gds,11,1
seed7,window39.gds,4,7
seed7,window4.gds,11,6
seed7,window40.gds,0,4
seed7,window41.gds,4,6
seed7,window42.gds,14,0
seed7,window43.gds,12,13
seed7,window44.gds,4,10
seed7,window45.gds,4,2
seed7,window46.gds,7,3
seed7,window47.gds,15,0
seed7,window5.gds,1,7
seed7,window6.gds,2,7
seed7,window7.gds,13,6
seed7,window8.gds,3,6
seed7,window9.gds,13,4
seed8,window0.gds,12,6
seed8,window1.gds,11,6
seed8,window10.gds,5,8
seed8,window11.gds,12,4
seed8,window12.gds,14,5
seed8,window13.gds,8,4
seed8,window14.gds,8,7
seed8,window15.gds,10,4
seed8,window16.gds,7,8
seed8,window17.gds,15,8
seed8,window18.gds,5,4
seed8,window19.gds,4,4
seed8,window2.gds,1,7
seed8,window20.gds,3,7
seed8,window21.gds,6,7
seed8,window22.gds,15,9
seed8,window23.gds,0,5
seed8,window24.gds,13,7
seed8,window25.gds,0,6
seed8,window26.gds,14,4
seed8,window27.gds,3,5
seed8,window28.gds,10,7
seed8,window29.gds,11,7
seed8,window3.gds,2,4
seed8,window30.gds,11,5
seed8,window31.gds,16,6
seed8,window32.gds,5,3
seed8,window33.gds,16,8
seed8,window34.gds,0,7
seed8,window35.gds,15,5
seed8,window36.gds,2,8
seed8,window37.gds,14,9
seed8,window38.gds,11,1
seed8,window39.gds,4,7
seed8,window4.gds,10,6
seed8,window40.gds,8,6
seed8,window41.gds,7,11
seed8,window42.gds,7,12
seed8,window43.gds,8,10
seed8,window44.gds,11,13
seed8,window45.gds,7,6
seed8,window46.gds,2,3
seed8,window47.gds,15,0
seed8,window5.gds,14,6
seed8,window6.gds,1,4
seed8,window7.gds,3,6
seed8,window8.gds,7,9
seed8,window9.gds,12,5
seed9,window0.gds,2,6
seed9,window1.gds,2,5
seed9,window10.gds,13,4
seed9,window11.gds,12,4
seed9,window12.gds,13,8
seed9,window13.gds,8,4
seed9,window14.gds,8,7
seed9,window15.gds,7,8
seed9,window16.gds,15,8
seed9,window17.gds,4,4
seed9,window18.gds,3,7
seed9,window19.gds,15,9
seed9,window2.gds,1,6
seed9,window20.gds,13,7
seed9,window21.gds,14,4
seed9,window22.gds,4,9
seed9,window23.gds,10,7
seed9,window24.gds,11,7
seed9,window25.gds,8,3
seed9,window26.gds,11,5
seed9,window27.gds,16,7
seed9,window28.gds,8,5
seed9,window29.gds,16,8
seed9,window3.gds,1,5
seed9,window30.gds,3,4
seed9,window31.gds,0,7
seed9,window32.gds,7,7
seed9,window33.gds,11,3
seed9,window34.gds,7,10
seed9,window35.gds,2,8
seed9,window36.gds,11,1
seed9,window37.gds,5,1
seed9,window38.gds,4,7
seed9,window39.gds,0,4
seed9,window4.gds,1,7
seed9,window40.gds,4,6
seed9,window41.gds,4,11
seed9,window42.gds,5,12
seed9,window43.gds,15,10
seed9,window44.gds,15,13
seed9,window45.gds,15,0
seed9,window46.gds,1,3
seed9,window47.gds,3,10
seed9,window5.gds,2,4
seed9,window6.gds,10,6
seed9,window7.gds,10,5
seed9,window8.gds,3,6
seed9,window9.gds,12,5
seed10,window0.gds,2,6
seed10,window1.gds,2,5
seed10,window10.gds,2,7
seed10,window11.gds,14,6
seed10,window12.gds,13,6
seed10,window13.gds,12,5
seed10,window14.gds,9,8
seed10,window15.gds,5,8
seed10,window16.gds,13,4
seed10,window17.gds,13,8
seed10,window18.gds,8,4
seed10,window19.gds,8,8
seed10,window2.gds,1,6
seed10,window20.gds,9,5
seed10,window21.gds,10,4
seed10,window22.gds,7,8
seed10,window23.gds,12,8
seed10,window24.gds,11,2
seed10,window25.gds,4,5
seed10,window26.gds,4,4
seed10,window27.gds,6,4
seed10,window28.gds,6,7
seed10,window29.gds,9,7
seed10,window3.gds,6,8
seed10,window30.gds,8,2
seed10,window31.gds,9,4
seed10,window32.gds,10,7
seed10,window33.gds,15,6
seed10,window34.gds,11,5
seed10,window35.gds,7,5
seed10,window36.gds,0,7
seed10,window37.gds,15,7
seed10,window38.gds,7,7
seed10,window39.gds,2,8
seed10,window4.gds,1,5
seed10,window40.gds,16,9
seed10,window41.gds,3,9
seed10,window42.gds,4,7
seed10,window43.gds,7,12
seed10,window44.gds,8,1
seed10,window45.gds,7,13
seed10,window46.gds,4,10
seed10,window47.gds,4,13
seed10,window5.gds,11,6
seed10,window6.gds,1,7
seed10,window7.gds,2,4
seed10,window8.gds,10,6
seed10,window9.gds,10,5
seed11,window0.gds,1,6
seed11,window1.gds,12,6
seed11,window10.gds,13,8
seed11,window11.gds,8,4
seed11,window12.gds,9,6
seed11,window13.gds,5,5
seed11,window14.gds,11,2
seed11,window15.gds,4,5
seed11,window16.gds,6,4
seed11,window17.gds,6,7
seed11,window18.gds,9,7
seed11,window19.gds,14,7
seed11,window2.gds,2,4
seed11,window20.gds,8,2
seed11,window21.gds,15,9
seed11,window22.gds,0,5
seed11,window23.gds,13,7
seed11,window24.gds,14,4
seed11,window25.gds,9,4
seed11,window26.gds,5,2
seed11,window27.gds,4,9
seed11,window28.gds,11,7
seed11,window29.gds,8,3
seed11,window3.gds,10,6
seed11,window30.gds,16,7
seed11,window31.gds,5,3
seed11,window32.gds,16,8
seed11,window33.gds,8,9
seed11,window34.gds,0,7
seed11,window35.gds,15,5
seed11,window36.gds,5,7
seed11,window37.gds,5,6
seed11,window38.gds,2,8
seed11,window39.gds,12,9
seed11,window4.gds,14,6
seed11,window40.gds,11,1
seed11,window41.gds,5,1
seed11,window42.gds,8,6
seed11,window43.gds,12,10
seed11,window44.gds,5,12
seed11,window45.gds,5,13
seed11,window46.gds,4,12
seed11,window47.gds,15,11
seed11,window5.gds,13,6
seed11,window6.gds,7,9
seed11,window7.gds,14,5
seed11,window8.gds,7,4
seed11,window9.gds,11,4
seed12,window0.gds,2,6
seed12,window1.gds,6,8
seed12,window10.gds,8,4
seed12,window11.gds,8,8
seed12,window12.gds,8,7
seed12,window13.gds,9,6
seed12,window14.gds,9,5
seed12,window15.gds,15,8
seed12,window16.gds,12,8
seed12,window17.gds,11,2
seed12,window18.gds,6,4
seed12,window19.gds,15,9
seed12,window2.gds,1,5
seed12,window20.gds,0,5
seed12,window21.gds,14,4
seed12,window22.gds,9,4
seed12,window23.gds,15,6
seed12,window24.gds,11,5
seed12,window25.gds,3,8
seed12,window26.gds,16,6
seed12,window27.gds,5,3
seed12,window28.gds,8,9
seed12,window29.gds,3,4
seed12,window3.gds,11,6
seed12,window30.gds,15,7
seed12,window31.gds,5,7
seed12,window32.gds,0,8
seed12,window33.gds,11,3
seed12,window34.gds,5,6
seed12,window35.gds,14,9
seed12,window36.gds,12,9
seed12,window37.gds,16,9
seed12,window38.gds,3,9
seed12,window39.gds,0,4
seed12,window4.gds,1,7
seed12,window40.gds,12,10
seed12,window41.gds,16,5
seed12,window42.gds,7,11
seed12,window43.gds,4,6
seed12,window44.gds,4,11
seed12,window45.gds,4,10
seed12,window46.gds,12,3
seed12,window47.gds,12,0
seed12,window5.gds,10,5
seed12,window6.gds,3,6
seed12,window7.gds,9,8
seed12,window8.gds,13,4
seed12,window9.gds,14,5
seed13,window0.gds,2,5
seed13,window1.gds,1,6
seed13,window10.gds,1,4
seed13,window11.gds,13,6
seed13,window12.gds,13,5
seed13,window13.gds,5,8
seed13,window14.gds,13,4
seed13,window15.gds,11,4
seed13,window16.gds,13,8
seed13,window17.gds,11,8
seed13,window18.gds,9,6
seed13,window19.gds,10,4
seed13,window2.gds,6,8
seed13,window20.gds,12,8
seed13,window21.gds,12,7
seed13,window22.gds,4,5
seed13,window23.gds,3,7
seed13,window24.gds,3,5
seed13,window25.gds,9,4
seed13,window26.gds,5,2
seed13,window27.gds,15,6
seed13,window28.gds,16,7
seed13,window29.gds,16,8
seed13,window3.gds,1,5
seed13,window30.gds,8,9
seed13,window31.gds,3,4
seed13,window32.gds,0,7
seed13,window33.gds,15,5
seed13,window34.gds,0,8
seed13,window35.gds,8,11
seed13,window36.gds,2,8
seed13,window37.gds,12,9
seed13,window38.gds,3,9
seed13,window39.gds,0,4
seed13,window4.gds,12,6
seed13,window40.gds,12,10
seed13,window41.gds,11,10
seed13,window42.gds,5,11
seed13,window43.gds,4,11
seed13,window44.gds,5,0
seed13,window45.gds,7,6
seed13,window46.gds,12,0
seed13,window47.gds,1,1
seed13,window5.gds,11,6
seed13,window6.gds,1,7
seed13,window7.gds,2,4
seed13,window8.gds,10,6
seed13,window9.gds,2,7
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
seed15,window21.gds,14,8
seed15,window22.gds,11,2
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
seed16,window17.gds,5,5
seed16,window18.gds,11,2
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
seed17,window16.gds,5,5
seed17,window17.gds,11,2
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
seed18,window0.gds,2,6
seed18,window1.gds,1,6
seed18,window10.gds,13,8
seed18,window11.gds,8,8
seed18,window12.gds,11,8
seed18,window13.gds,8,7
seed18,window14.gds,9,5
seed18,window15.gds,10,4
seed18,window16.gds,7,8
seed18,window17.gds,5,5
seed18,window18.gds,14,8
seed18,window19.gds,4,5
seed18,window2.gds,12,6
seed18,window20.gds,4,4
seed18,window21.gds,6,4
seed18,window22.gds,14,7
seed18,window23.gds,8,2
seed18,window24.gds,14,4
seed18,window25.gds,9,4
seed18,window26.gds,10,7
seed18,window27.gds,11,7
seed18,window28.gds,16,7
seed18,window29.gds,8,5
seed18,window3.gds,11,6
seed18,window30.gds,16,6
seed18,window31.gds,8,9
seed18,window32.gds,5,9
seed18,window33.gds,6,6
seed18,window34.gds,7,7
seed18,window35.gds,5,7
seed18,window36.gds,8,12
seed18,window37.gds,12,9
seed18,window38.gds,16,9
seed18,window39.gds,8,13
seed18,window4.gds,13,5
seed18,window40.gds,4,7
seed18,window41.gds,1,8
seed18,window42.gds,7,11
seed18,window43.gds,4,6
seed18,window44.gds,8,0
seed18,window45.gds,4,11
seed18,window46.gds,4,3
seed18,window47.gds,12,12
seed18,window5.gds,7,9
seed18,window6.gds,5,8
seed18,window7.gds,4,8
seed18,window8.gds,7,4
seed18,window9.gds,11,4
seed19,window0.gds,2,6
seed19,window1.gds,2,5
seed19,window10.gds,7,9
seed19,window11.gds,9,8
seed19,window12.gds,5,8
seed19,window13.gds,12,4
seed19,window14.gds,11,4
seed19,window15.gds,9,5
seed19,window16.gds,10,4
seed19,window17.gds,5,4
seed19,window18.gds,14,8
seed19,window19.gds,11,2
seed19,window2.gds,12,6
seed19,window20.gds,12,7
seed19,window21.gds,14,7
seed19,window22.gds,8,2
seed19,window23.gds,13,7
seed19,window24.gds,3,5
seed19,window25.gds,5,2
seed19,window26.gds,10,7
seed19,window27.gds,11,7
seed19,window28.gds,15,6
seed19,window29.gds,11,5
seed19,window3.gds,11,6
seed19,window30.gds,3,8
seed19,window31.gds,16,7
seed19,window32.gds,8,5
seed19,window33.gds,5,9
seed19,window34.gds,0,7
seed19,window35.gds,0,8
seed19,window36.gds,7,10
seed19,window37.gds,12,9
seed19,window38.gds,11,9
seed19,window39.gds,3,9
seed19,window4.gds,1,7
seed19,window40.gds,8,6
seed19,window41.gds,0,4
seed19,window42.gds,9,9
seed19,window43.gds,11,13
seed19,window44.gds,5,11
seed19,window45.gds,14,0
seed19,window46.gds,4,0
seed19,window47.gds,6,10
seed19,window5.gds,2,4
seed19,window6.gds,10,6
seed19,window7.gds,2,7
seed19,window8.gds,14,6
seed19,window9.gds,3,6
seed20,window0.gds,2,6
seed20,window1.gds,2,5
seed20,window10.gds,13,5
seed20,window11.gds,4,8
seed20,window12.gds,12,4
seed20,window13.gds,14,5
seed20,window14.gds,10,8
seed20,window15.gds,11,4
seed20,window16.gds,13,8
seed20,window17.gds,8,4
seed20,window18.gds,8,8
seed20,window19.gds,9,5
seed20,window2.gds,1,6
seed20,window20.gds,5,4
seed20,window21.gds,6,5
seed20,window22.gds,14,8
seed20,window23.gds,11,2
seed20,window24.gds,12,7
seed20,window25.gds,4,5
seed20,window26.gds,6,4
seed20,window27.gds,6,7
seed20,window28.gds,9,7
seed20,window29.gds,14,7
seed20,window3.gds,6,8
seed20,window30.gds,11,7
seed20,window31.gds,7,5
seed20,window32.gds,16,7
seed20,window33.gds,8,5
seed20,window34.gds,16,6
seed20,window35.gds,7,7
seed20,window36.gds,5,7
seed20,window37.gds,0,8
seed20,window38.gds,8,11
seed20,window39.gds,2,8
seed20,window4.gds,12,6
seed20,window40.gds,14,9
seed20,window41.gds,11,9
seed20,window42.gds,4,7
seed20,window43.gds,8,1
seed20,window44.gds,2,3
seed20,window45.gds,9,3
seed20,window46.gds,15,0
seed20,window47.gds,10,3
seed20,window5.gds,1,7
seed20,window6.gds,2,4
seed20,window7.gds,10,6
seed20,window8.gds,2,7
seed20,window9.gds,13,6
seed21,window0.gds,2,6
seed21,window1.gds,2,5
seed21,window10.gds,13,6
seed21,window11.gds,7,9
seed21,window12.gds,12,5
seed21,window13.gds,13,4
seed21,window14.gds,12,4
seed21,window15.gds,14,5
seed21,window16.gds,8,8
seed21,window17.gds,11,8
seed21,window18.gds,9,6
seed21,window19.gds,7,8
seed21,window2.gds,1,6
seed21,window20.gds,12,7
seed21,window21.gds,4,5
seed21,window22.gds,4,4
seed21,window23.gds,6,4
seed21,window24.gds,14,7
seed21,window25.gds,15,9
seed21,window26.gds,13,7
seed21,window27.gds,3,5
seed21,window28.gds,9,4
seed21,window29.gds,10,7
seed21,window3.gds,11,6
seed21,window30.gds,15,6
seed21,window31.gds,7,5
seed21,window32.gds,3,8
seed21,window33.gds,16,7
seed21,window34.gds,8,9
seed21,window35.gds,5,9
seed21,window36.gds,5,7
seed21,window37.gds,0,8
seed21,window38.gds,5,6
seed21,window39.gds,11,1
seed21,window4.gds,1,7
seed21,window40.gds,3,9
seed21,window41.gds,1,8
seed21,window42.gds,16,5
seed21,window43.gds,8,10
seed21,window44.gds,11,0
seed21,window45.gds,4,10
seed21,window46.gds,15,10
seed21,window47.gds,16,1
seed21,window5.gds,2,4
seed21,window6.gds,10,6
seed21,window7.gds,10,5
seed21,window8.gds,14,6
seed21,window9.gds,1,4
seed22,window0.gds,2,6
seed22,window1.gds,2,5
seed22,window10.gds,12,4
seed22,window11.gds,10,8
seed22,window12.gds,11,4
seed22,window13.gds,8,8
seed22,window14.gds,11,8
seed22,window15.gds,8,7
seed22,window16.gds,9,6
seed22,window17.gds,9,5
seed22,window18.gds,10,4
seed22,window19.gds,12,8
seed22,window2.gds,1,5
seed22,window20.gds,6,5
seed22,window21.gds,5,5
seed22,window22.gds,6,7
seed22,window23.gds,0,6
seed22,window24.gds,3,5
seed22,window25.gds,5,2
seed22,window26.gds,11,7
seed22,window27.gds,15,6
seed22,window28.gds,8,3
seed22,window29.gds,7,5
seed22,window3.gds,11,6
seed22,window30.gds,8,9
seed22,window31.gds,5,9
seed22,window32.gds,3,4
seed22,window33.gds,0,7
seed22,window34.gds,15,7
seed22,window35.gds,0,8
seed22,window36.gds,2,8
seed22,window37.gds,11,9
seed22,window38.gds,16,5
seed22,window39.gds,4,6
seed22,window4.gds,1,7
seed22,window40.gds,7,13
seed22,window41.gds,12,13
seed22,window42.gds,15,10
seed22,window43.gds,15,13
seed22,window44.gds,2,1
seed22,window45.gds,6,10
seed22,window46.gds,15,3
seed22,window47.gds,7,1
seed22,window5.gds,2,4
seed22,window6.gds,14,6
seed22,window7.gds,13,6
seed22,window8.gds,12,5
seed22,window9.gds,5,8
seed23,window0.gds,6,8
seed23,window1.gds,1,5
seed23,window10.gds,9,8
seed23,window11.gds,5,8
seed23,window12.gds,14,5
seed23,window13.gds,10,8
seed23,window14.gds,7,4
seed23,window15.gds,8,4
seed23,window16.gds,8,7
seed23,window17.gds,9,6
seed23,window18.gds,9,5
seed23,window19.gds,5,4
seed23,window2.gds,12,6
seed23,window20.gds,12,8
seed23,window21.gds,5,5
seed23,window22.gds,6,7
seed23,window23.gds,8,2
seed23,window24.gds,15,9
seed23,window25.gds,0,5
seed23,window26.gds,9,4
seed23,window27.gds,11,7
seed23,window28.gds,8,3
seed23,window29.gds,16,7
seed23,window3.gds,2,4
seed23,window30.gds,8,5
seed23,window31.gds,5,3
seed23,window32.gds,16,8
seed23,window33.gds,6,9
seed23,window34.gds,3,4
seed23,window35.gds,15,7
seed23,window36.gds,7,7
seed23,window37.gds,15,5
seed23,window38.gds,8,11
seed23,window39.gds,14,9
seed23,window4.gds,10,5
seed23,window40.gds,12,9
seed23,window41.gds,11,9
seed23,window42.gds,5,1
seed23,window43.gds,9,9
seed23,window44.gds,14,0
seed23,window45.gds,5,12
seed23,window46.gds,5,13
seed23,window47.gds,15,10
seed23,window5.gds,2,7
seed23,window6.gds,1,4
seed23,window7.gds,13,6
seed23,window8.gds,7,9
seed23,window9.gds,12,5
seed24,window0.gds,2,6
seed24,window1.gds,6,8
seed24,window10.gds,5,8
seed24,window11.gds,13,4
seed24,window12.gds,12,4
seed24,window13.gds,14,5
seed24,window14.gds,11,4
seed24,window15.gds,12,8
seed24,window16.gds,5,5
seed24,window17.gds,12,7
seed24,window18.gds,4,5
seed24,window19.gds,4,4
seed24,window2.gds,1,5
seed24,window20.gds,6,7
seed24,window21.gds,9,7
seed24,window22.gds,14,7
seed24,window23.gds,13,7
seed24,window24.gds,5,2
seed24,window25.gds,4,9
seed24,window26.gds,7,5
seed24,window27.gds,5,3
seed24,window28.gds,6,9
seed24,window29.gds,5,7
seed24,window3.gds,12,6
seed24,window30.gds,8,12
seed24,window31.gds,11,3
seed24,window32.gds,2,8
seed24,window33.gds,16,9
seed24,window34.gds,11,1
seed24,window35.gds,8,13
seed24,window36.gds,5,1
seed24,window37.gds,4,7
seed24,window38.gds,0,4
seed24,window39.gds,12,10
seed24,window4.gds,2,4
seed24,window40.gds,4,6
seed24,window41.gds,11,10
seed24,window42.gds,11,13
seed24,window43.gds,4,11
seed24,window44.gds,7,13
seed24,window45.gds,5,0
seed24,window46.gds,7,2
seed24,window47.gds,9,12
seed24,window5.gds,2,7
seed24,window6.gds,1,4
seed24,window7.gds,13,6
seed24,window8.gds,13,5
seed24,window9.gds,3,6
seed25,window0.gds,2,5
seed25,window1.gds,10,6
seed25,window10.gds,7,4
seed25,window11.gds,11,4
seed25,window12.gds,13,8
seed25,window13.gds,11,8
seed25,window14.gds,8,7
seed25,window15.gds,9,5
seed25,window16.gds,7,8
seed25,window17.gds,12,8
seed25,window18.gds,5,5
seed25,window19.gds,14,8
seed25,window2.gds,2,7
seed25,window20.gds,12,7
seed25,window21.gds,4,4
seed25,window22.gds,14,7
seed25,window23.gds,0,5
seed25,window24.gds,13,7
seed25,window25.gds,0,6
seed25,window26.gds,14,4
seed25,window27.gds,9,4
seed25,window28.gds,4,9
seed25,window29.gds,10,7
seed25,window3.gds,1,4
seed25,window30.gds,8,3
seed25,window31.gds,5,3
seed25,window32.gds,16,8
seed25,window33.gds,3,4
seed25,window34.gds,0,7
seed25,window35.gds,8,12
seed25,window36.gds,8,11
seed25,window37.gds,16,9
seed25,window38.gds,5,1
seed25,window39.gds,12,10
seed25,window4.gds,13,6
seed25,window40.gds,9,9
seed25,window41.gds,11,10
seed25,window42.gds,14,0
seed25,window43.gds,2,0
seed25,window44.gds,4,10
seed25,window45.gds,7,3
seed25,window46.gds,4,0
seed25,window47.gds,15,0
seed25,window5.gds,13,5
seed25,window6.gds,9,8
seed25,window7.gds,4,8
seed25,window8.gds,13,4
seed25,window9.gds,14,5
seed26,window0.gds,2,6
seed26,window1.gds,2,5
seed26,window10.gds,7,9
seed26,window11.gds,9,8
seed26,window12.gds,4,8
seed26,window13.gds,13,4
seed26,window14.gds,7,4
seed26,window15.gds,11,4
seed26,window16.gds,8,8
seed26,window17.gds,8,7
seed26,window18.gds,6,5
seed26,window19.gds,6,4
seed26,window2.gds,1,6
seed26,window20.gds,9,7
seed26,window21.gds,14,7
seed26,window22.gds,15,9
seed26,window23.gds,0,5
seed26,window24.gds,13,7
seed26,window25.gds,11,7
seed26,window26.gds,7,5
seed26,window27.gds,16,6
seed26,window28.gds,6,6
seed26,window29.gds,8,12
seed26,window3.gds,1,5
seed26,window30.gds,0,8
seed26,window31.gds,11,3
seed26,window32.gds,8,11
seed26,window33.gds,14,9
seed26,window34.gds,12,9
seed26,window35.gds,8,13
seed26,window36.gds,4,7
seed26,window37.gds,1,8
seed26,window38.gds,12,10
seed26,window39.gds,9,9
seed26,window4.gds,12,6
seed26,window40.gds,7,12
seed26,window41.gds,8,0
seed26,window42.gds,8,1
seed26,window43.gds,4,10
seed26,window44.gds,4,3
seed26,window45.gds,15,0
seed26,window46.gds,1,1
seed26,window47.gds,3,0
seed26,window5.gds,1,7
seed26,window6.gds,2,4
seed26,window7.gds,10,6
seed26,window8.gds,2,7
seed26,window9.gds,13,5
