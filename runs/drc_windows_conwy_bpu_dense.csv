run,file,column,row
default,window0.gds,1,7
default,window1.gds,5,7
default,window10.gds,3,4
default,window11.gds,4,7
default,window12.gds,12,6
default,window13.gds,10,5
default,window14.gds,9,4
default,window15.gds,2,7
default,window16.gds,0,5
default,window17.gds,0,6
default,window18.gds,6,6
default,window19.gds,0,4
default,window2.gds,3,7
default,window20.gds,10,4
default,window21.gds,3,6
default,window22.gds,14,5
default,window23.gds,0,7
default,window24.gds,1,3
default,window25.gds,4,1
default,window26.gds,13,3
default,window27.gds,4,8
default,window28.gds,7,11
default,window29.gds,4,9
default,window3.gds,2,5
default,window30.gds,1,2
default,window31.gds,13,1
default,window32.gds,6,8
default,window33.gds,2,3
default,window34.gds,1,0
default,window35.gds,11,9
default,window4.gds,6,7
default,window5.gds,12,4
default,window6.gds,12,5
default,window7.gds,4,5
default,window8.gds,7,6
default,window9.gds,6,4
seed1,window0.gds,1,5
seed1,window1.gds,13,4
seed1,window10.gds,2,7
seed1,window11.gds,0,6
seed1,window12.gds,0,4
seed1,window13.gds,5,4
seed1,window14.gds,3,5
seed1,window15.gds,8,6
seed1,window16.gds,0,7
seed1,window17.gds,1,3
seed1,window18.gds,8,4
seed1,window19.gds,13,5
seed1,window2.gds,5,7
seed1,window20.gds,4,1
seed1,window21.gds,10,3
seed1,window22.gds,7,1
seed1,window23.gds,14,7
seed1,window24.gds,1,2
seed1,window25.gds,1,1
seed1,window26.gds,4,0
seed1,window27.gds,14,8
seed1,window28.gds,4,11
seed1,window29.gds,12,7
seed1,window3.gds,2,6
seed1,window30.gds,12,3
seed1,window31.gds,11,8
seed1,window32.gds,3,8
seed1,window33.gds,1,11
seed1,window34.gds,6,11
seed1,window35.gds,9,10
seed1,window4.gds,12,4
seed1,window5.gds,7,7
seed1,window6.gds,7,6
seed1,window7.gds,4,7
seed1,window8.gds,4,4
seed1,window9.gds,5,5
seed2,window0.gds,1,7
seed2,window1.gds,3,7
seed2,window10.gds,6,6
seed2,window11.gds,0,4
seed2,window12.gds,10,4
seed2,window13.gds,3,6
seed2,window14.gds,4,6
seed2,window15.gds,3,5
seed2,window16.gds,8,6
seed2,window17.gds,14,6
seed2,window18.gds,1,3
seed2,window19.gds,13,7
seed2,window2.gds,9,5
seed2,window20.gds,7,2
seed2,window21.gds,7,10
seed2,window22.gds,10,3
seed2,window23.gds,14,4
seed2,window24.gds,7,11
seed2,window25.gds,4,9
seed2,window26.gds,4,10
seed2,window27.gds,1,1
seed2,window28.gds,10,1
seed2,window29.gds,11,7
seed2,window3.gds,4,5
seed2,window30.gds,7,0
seed2,window31.gds,7,8
seed2,window32.gds,11,8
seed2,window33.gds,13,0
seed2,window34.gds,3,9
seed2,window35.gds,1,11
seed2,window4.gds,7,6
seed2,window5.gds,4,7
seed2,window6.gds,13,6
seed2,window7.gds,2,4
seed2,window8.gds,9,4
seed2,window9.gds,7,5
seed3,window0.gds,1,5
seed3,window1.gds,1,4
seed3,window10.gds,4,7
seed3,window11.gds,8,5
seed3,window12.gds,9,4
seed3,window13.gds,0,6
seed3,window14.gds,0,4
seed3,window15.gds,3,6
seed3,window16.gds,5,6
seed3,window17.gds,8,6
seed3,window18.gds,0,7
seed3,window19.gds,1,3
seed3,window2.gds,13,4
seed3,window20.gds,7,1
seed3,window21.gds,13,3
seed3,window22.gds,7,11
seed3,window23.gds,13,2
seed3,window24.gds,1,1
seed3,window25.gds,10,1
seed3,window26.gds,10,7
seed3,window27.gds,1,9
seed3,window28.gds,2,3
seed3,window29.gds,9,3
seed3,window3.gds,2,5
seed3,window30.gds,10,9
seed3,window31.gds,12,0
seed3,window32.gds,3,3
seed3,window33.gds,8,3
seed3,window34.gds,5,2
seed3,window35.gds,0,11
seed3,window4.gds,12,5
seed3,window5.gds,9,5
seed3,window6.gds,11,6
seed3,window7.gds,4,5
seed3,window8.gds,7,6
seed3,window9.gds,3,4
seed4,window0.gds,1,5
seed4,window1.gds,1,6
seed4,window10.gds,2,4
seed4,window11.gds,10,5
seed4,window12.gds,9,4
seed4,window13.gds,5,5
seed4,window14.gds,2,7
seed4,window15.gds,0,5
seed4,window16.gds,7,5
seed4,window17.gds,7,4
seed4,window18.gds,10,6
seed4,window19.gds,10,4
seed4,window2.gds,1,4
seed4,window20.gds,3,6
seed4,window21.gds,8,6
seed4,window22.gds,0,7
seed4,window23.gds,8,4
seed4,window24.gds,13,7
seed4,window25.gds,14,4
seed4,window26.gds,13,3
seed4,window27.gds,7,9
seed4,window28.gds,4,10
seed4,window29.gds,1,1
seed4,window3.gds,1,7
seed4,window30.gds,9,7
seed4,window31.gds,10,0
seed4,window32.gds,3,8
seed4,window33.gds,11,11
seed4,window34.gds,14,10
seed4,window35.gds,11,10
seed4,window4.gds,13,4
seed4,window5.gds,2,6
seed4,window6.gds,12,5
seed4,window7.gds,9,5
seed4,window8.gds,3,4
seed4,window9.gds,4,7
