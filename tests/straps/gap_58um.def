VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tusker_cge ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2189040 1368150 ) ;
ROW ROW_1_1 CoreSite 30240 34020 FS DO 4435 BY 1 STEP 480 0 ;
ROW ROW_2_1 CoreSite 30240 37800 N DO 4435 BY 1 STEP 480 0 ;
ROW ROW_3_1 CoreSite 30240 41580 FS DO 188 BY 1 STEP 480 0 ;
ROW ROW_3_2 CoreSite 504960 41580 FS DO 121 BY 1 STEP 480 0 ;
ROW ROW_3_3 CoreSite 2069280 41580 FS DO 187 BY 1 STEP 480 0 ;
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 81640 13740 ) ( 81640 1354620 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 459640 13740 ) ( 459640 1354620 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 535240 13740 ) ( 535240 1354620 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 610840 13740 ) ( 610840 1354620 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 2122840 13740 ) ( 2122840 1354620 )
      NEW TopMetal1 5000 + SHAPE RING ( 2173040 13740 ) ( 2173040 1354620 )
      NEW TopMetal1 5000 + SHAPE RING ( 16240 13740 ) ( 16240 1354620 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 30240 41580 ) ( 2159040 41580 )
      NEW Metal5 0 + SHAPE STRIPE ( 535240 41580 ) via5_6_2200_440_1_2_840_840 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 43840 13740 ) ( 43840 1354620 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 497440 13740 ) ( 497440 1354620 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 573040 13740 ) ( 573040 1354620 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 2085040 13740 ) ( 2085040 1354620 )
      NEW TopMetal1 5000 + SHAPE RING ( 2166040 20740 ) ( 2166040 1347620 )
      NEW TopMetal1 5000 + SHAPE RING ( 23240 20740 ) ( 23240 1347620 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 30240 37800 ) ( 2159040 37800 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 30240 45360 ) ( 2159040 45360 ) ;
END SPECIALNETS
END DESIGN
