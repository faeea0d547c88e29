# hand-written layout of the top for the self-test of check/power_report.py: the header and the supply pins
VERSION 5.8 ;
DESIGN lpm_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3477600 1859760 ) ;
PINS 21 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -140 -140 ) ( 140 140 )
        + FIXED ( 1738800 1859620 ) N ;
    - VDD_north_0 + NET VDD + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -5000 -2000 ) ( 5000 2000 )
        + FIXED ( 348850 1856640 ) N ;
    - VDD_north_1 + NET VDD + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -5000 -2000 ) ( 5000 2000 )
        + FIXED ( 1043820 1856640 ) N ;
    - VDD_north_2 + NET VDD + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -5000 -2000 ) ( 5000 2000 )
        + FIXED ( 1738800 1856640 ) N ;
    - VDD_north_3 + NET VDD + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -5000 -2000 ) ( 5000 2000 )
        + FIXED ( 2433780 1856640 ) N ;
    - VDD_north_4 + NET VDD + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -5000 -2000 ) ( 5000 2000 )
        + FIXED ( 3128750 1856640 ) N ;
    - VDD_south_0 + NET VDD + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -5000 -2000 ) ( 5000 2000 )
        + FIXED ( 348850 3120 ) N ;
    - VDD_south_1 + NET VDD + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -5000 -2000 ) ( 5000 2000 )
        + FIXED ( 1043820 3120 ) N ;
    - VDD_south_2 + NET VDD + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -5000 -2000 ) ( 5000 2000 )
        + FIXED ( 1738800 3120 ) N ;
    - VDD_south_3 + NET VDD + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -5000 -2000 ) ( 5000 2000 )
        + FIXED ( 2433780 3120 ) N ;
    - VDD_south_4 + NET VDD + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -5000 -2000 ) ( 5000 2000 )
        + FIXED ( 3128750 3120 ) N ;
    - VSS_north_0 + NET VSS + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -5000 -2000 ) ( 5000 2000 )
        + FIXED ( 354450 1849640 ) N ;
    - VSS_north_1 + NET VSS + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -5000 -2000 ) ( 5000 2000 )
        + FIXED ( 1046620 1849640 ) N ;
    - VSS_north_2 + NET VSS + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -5000 -2000 ) ( 5000 2000 )
        + FIXED ( 1738800 1849640 ) N ;
    - VSS_north_3 + NET VSS + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -5000 -2000 ) ( 5000 2000 )
        + FIXED ( 2430980 1849640 ) N ;
    - VSS_north_4 + NET VSS + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -5000 -2000 ) ( 5000 2000 )
        + FIXED ( 3123150 1849640 ) N ;
    - VSS_south_0 + NET VSS + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -5000 -2000 ) ( 5000 2000 )
        + FIXED ( 354450 10120 ) N ;
    - VSS_south_1 + NET VSS + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -5000 -2000 ) ( 5000 2000 )
        + FIXED ( 1046620 10120 ) N ;
    - VSS_south_2 + NET VSS + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -5000 -2000 ) ( 5000 2000 )
        + FIXED ( 1738800 10120 ) N ;
    - VSS_south_3 + NET VSS + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -5000 -2000 ) ( 5000 2000 )
        + FIXED ( 2430980 10120 ) N ;
    - VSS_south_4 + NET VSS + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -5000 -2000 ) ( 5000 2000 )
        + FIXED ( 3123150 10120 ) N ;
END PINS
END DESIGN
