# Floorplan check case: a layout that breaks the plan. The check must reject it for
# the X bank that faces the east edge, the YI and YQ capture buffers in each other's band,
# est_valid on the west edge, supply metal on a reserved M7 track with no obstruction over
# those tracks and, since the case holds no cells, its utilization.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rumilly_pta ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 117720 233280 ) ;

ROW ROW_428_1 asap7sc7p5t 1080 116640 N DO 680 BY 1 STEP 54 0 ;
ROW ROW_855_1 asap7sc7p5t 1080 231930 FS DO 1484 BY 1 STEP 54 0 ;
ROW ROW_0_1 asap7sc7p5t 1080 1080 N DO 1484 BY 1 STEP 54 0 ;
ROW ROW_428_3 asap7sc7p5t 79920 116640 N DO 680 BY 1 STEP 54 0 ;

TRACKS X 16 DO 1839 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 3645 STEP 64 LAYER M7 ;
TRACKS X 60 DO 2451 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 3645 STEP 64 LAYER M6 ;
TRACKS X 12 DO 2453 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 4860 STEP 48 LAYER M5 ;
TRACKS X 45 DO 3269 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 4860 STEP 48 LAYER M4 ;

COMPONENTS 10 ;
    - g_lane\[0\].u_buffer.u_macro fakeregfile_128x64 + FIXED ( 11880 13200 ) N ;
    - g_lane\[1\].u_buffer.u_macro fakeregfile_128x64 + FIXED ( 11880 70992 ) N ;
    - g_lane\[2\].u_buffer.u_macro fakeregfile_128x64 + FIXED ( 11880 186528 ) N ;
    - g_lane\[3\].u_buffer.u_macro fakeregfile_128x64 + FIXED ( 11880 128736 ) N ;
    - g_polarization\[0\].u_bank_a.u_macro fakeram7_64x256 + FIXED ( 83390 1104 ) FN ;
    - g_polarization\[0\].u_bank_b.u_macro fakeram7_64x256 + FIXED ( 83390 52224 ) N ;
    - g_polarization\[1\].u_bank_a.u_macro fakeram7_64x256 + FIXED ( 83390 185424 ) N ;
    - g_polarization\[1\].u_bank_b.u_macro fakeram7_64x256 + FIXED ( 83390 134304 ) N ;
    - u_peak_store.u_macro fakeram7_128x64 + FIXED ( 61020 105840 ) FN ;
    - u_pilot_store.u_macro fakeram_256x64 + FIXED ( 39980 95664 ) N ;
END COMPONENTS

PINS 143 ;
    - lane_xi_data[0] + NET lane_xi_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 21804 ) N ;
    - lane_xi_data[10] + NET lane_xi_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 26604 ) N ;
    - lane_xi_data[11] + NET lane_xi_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 27084 ) N ;
    - lane_xi_data[12] + NET lane_xi_data[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 27564 ) N ;
    - lane_xi_data[13] + NET lane_xi_data[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 28044 ) N ;
    - lane_xi_data[14] + NET lane_xi_data[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 28524 ) N ;
    - lane_xi_data[15] + NET lane_xi_data[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 29004 ) N ;
    - lane_xi_data[16] + NET lane_xi_data[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 30444 ) N ;
    - lane_xi_data[17] + NET lane_xi_data[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 30924 ) N ;
    - lane_xi_data[18] + NET lane_xi_data[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 31404 ) N ;
    - lane_xi_data[19] + NET lane_xi_data[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 31884 ) N ;
    - lane_xi_data[1] + NET lane_xi_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 22284 ) N ;
    - lane_xi_data[20] + NET lane_xi_data[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 32364 ) N ;
    - lane_xi_data[21] + NET lane_xi_data[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 32844 ) N ;
    - lane_xi_data[22] + NET lane_xi_data[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 33324 ) N ;
    - lane_xi_data[23] + NET lane_xi_data[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 33804 ) N ;
    - lane_xi_data[24] + NET lane_xi_data[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 34284 ) N ;
    - lane_xi_data[25] + NET lane_xi_data[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 34764 ) N ;
    - lane_xi_data[26] + NET lane_xi_data[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 35244 ) N ;
    - lane_xi_data[27] + NET lane_xi_data[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 35724 ) N ;
    - lane_xi_data[28] + NET lane_xi_data[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 36204 ) N ;
    - lane_xi_data[29] + NET lane_xi_data[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 36684 ) N ;
    - lane_xi_data[2] + NET lane_xi_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 22764 ) N ;
    - lane_xi_data[30] + NET lane_xi_data[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 37164 ) N ;
    - lane_xi_data[31] + NET lane_xi_data[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 37644 ) N ;
    - lane_xi_data[3] + NET lane_xi_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 23244 ) N ;
    - lane_xi_data[4] + NET lane_xi_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 23724 ) N ;
    - lane_xi_data[5] + NET lane_xi_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 24204 ) N ;
    - lane_xi_data[6] + NET lane_xi_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 24684 ) N ;
    - lane_xi_data[7] + NET lane_xi_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 25164 ) N ;
    - lane_xi_data[8] + NET lane_xi_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 25644 ) N ;
    - lane_xi_data[9] + NET lane_xi_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 26124 ) N ;
    - lane_xi_sync + NET lane_xi_sync + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 29484 ) N ;
    - lane_xq_data[0] + NET lane_xq_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 79596 ) N ;
    - lane_xq_data[10] + NET lane_xq_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 84396 ) N ;
    - lane_xq_data[11] + NET lane_xq_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 84876 ) N ;
    - lane_xq_data[12] + NET lane_xq_data[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 85356 ) N ;
    - lane_xq_data[13] + NET lane_xq_data[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 85836 ) N ;
    - lane_xq_data[14] + NET lane_xq_data[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 86316 ) N ;
    - lane_xq_data[15] + NET lane_xq_data[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 86796 ) N ;
    - lane_xq_data[16] + NET lane_xq_data[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 88236 ) N ;
    - lane_xq_data[17] + NET lane_xq_data[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 88716 ) N ;
    - lane_xq_data[18] + NET lane_xq_data[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 89196 ) N ;
    - lane_xq_data[19] + NET lane_xq_data[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 89676 ) N ;
    - lane_xq_data[1] + NET lane_xq_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 80076 ) N ;
    - lane_xq_data[20] + NET lane_xq_data[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 90156 ) N ;
    - lane_xq_data[21] + NET lane_xq_data[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 90636 ) N ;
    - lane_xq_data[22] + NET lane_xq_data[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 91116 ) N ;
    - lane_xq_data[23] + NET lane_xq_data[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 91596 ) N ;
    - lane_xq_data[24] + NET lane_xq_data[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 92076 ) N ;
    - lane_xq_data[25] + NET lane_xq_data[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 92556 ) N ;
    - lane_xq_data[26] + NET lane_xq_data[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 93036 ) N ;
    - lane_xq_data[27] + NET lane_xq_data[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 93516 ) N ;
    - lane_xq_data[28] + NET lane_xq_data[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 93996 ) N ;
    - lane_xq_data[29] + NET lane_xq_data[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 94476 ) N ;
    - lane_xq_data[2] + NET lane_xq_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 80556 ) N ;
    - lane_xq_data[30] + NET lane_xq_data[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 94956 ) N ;
    - lane_xq_data[31] + NET lane_xq_data[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 95436 ) N ;
    - lane_xq_data[3] + NET lane_xq_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 81036 ) N ;
    - lane_xq_data[4] + NET lane_xq_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 81516 ) N ;
    - lane_xq_data[5] + NET lane_xq_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 81996 ) N ;
    - lane_xq_data[6] + NET lane_xq_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 82476 ) N ;
    - lane_xq_data[7] + NET lane_xq_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 82956 ) N ;
    - lane_xq_data[8] + NET lane_xq_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 83436 ) N ;
    - lane_xq_data[9] + NET lane_xq_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 83916 ) N ;
    - lane_xq_sync + NET lane_xq_sync + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 87276 ) N ;
    - lane_yi_data[0] + NET lane_yi_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 137388 ) N ;
    - lane_yi_data[10] + NET lane_yi_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 142188 ) N ;
    - lane_yi_data[11] + NET lane_yi_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 142668 ) N ;
    - lane_yi_data[12] + NET lane_yi_data[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 143148 ) N ;
    - lane_yi_data[13] + NET lane_yi_data[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 143628 ) N ;
    - lane_yi_data[14] + NET lane_yi_data[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 144108 ) N ;
    - lane_yi_data[15] + NET lane_yi_data[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 144588 ) N ;
    - lane_yi_data[16] + NET lane_yi_data[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 146028 ) N ;
    - lane_yi_data[17] + NET lane_yi_data[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 146508 ) N ;
    - lane_yi_data[18] + NET lane_yi_data[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 146988 ) N ;
    - lane_yi_data[19] + NET lane_yi_data[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 147468 ) N ;
    - lane_yi_data[1] + NET lane_yi_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 137868 ) N ;
    - lane_yi_data[20] + NET lane_yi_data[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 147948 ) N ;
    - lane_yi_data[21] + NET lane_yi_data[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 148428 ) N ;
    - lane_yi_data[22] + NET lane_yi_data[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 148908 ) N ;
    - lane_yi_data[23] + NET lane_yi_data[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 149388 ) N ;
    - lane_yi_data[24] + NET lane_yi_data[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 149868 ) N ;
    - lane_yi_data[25] + NET lane_yi_data[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 150348 ) N ;
    - lane_yi_data[26] + NET lane_yi_data[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 150828 ) N ;
    - lane_yi_data[27] + NET lane_yi_data[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 151308 ) N ;
    - lane_yi_data[28] + NET lane_yi_data[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 151788 ) N ;
    - lane_yi_data[29] + NET lane_yi_data[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 152268 ) N ;
    - lane_yi_data[2] + NET lane_yi_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 138348 ) N ;
    - lane_yi_data[30] + NET lane_yi_data[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 152748 ) N ;
    - lane_yi_data[31] + NET lane_yi_data[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 153228 ) N ;
    - lane_yi_data[3] + NET lane_yi_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 138828 ) N ;
    - lane_yi_data[4] + NET lane_yi_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 139308 ) N ;
    - lane_yi_data[5] + NET lane_yi_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 139788 ) N ;
    - lane_yi_data[6] + NET lane_yi_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 140268 ) N ;
    - lane_yi_data[7] + NET lane_yi_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 140748 ) N ;
    - lane_yi_data[8] + NET lane_yi_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 141228 ) N ;
    - lane_yi_data[9] + NET lane_yi_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 141708 ) N ;
    - lane_yi_sync + NET lane_yi_sync + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 145068 ) N ;
    - lane_yq_data[0] + NET lane_yq_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 195132 ) N ;
    - lane_yq_data[10] + NET lane_yq_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 199932 ) N ;
    - lane_yq_data[11] + NET lane_yq_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 200412 ) N ;
    - lane_yq_data[12] + NET lane_yq_data[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 200892 ) N ;
    - lane_yq_data[13] + NET lane_yq_data[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 201372 ) N ;
    - lane_yq_data[14] + NET lane_yq_data[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 201852 ) N ;
    - lane_yq_data[15] + NET lane_yq_data[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 202332 ) N ;
    - lane_yq_data[16] + NET lane_yq_data[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 203772 ) N ;
    - lane_yq_data[17] + NET lane_yq_data[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 204252 ) N ;
    - lane_yq_data[18] + NET lane_yq_data[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 204732 ) N ;
    - lane_yq_data[19] + NET lane_yq_data[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 205212 ) N ;
    - lane_yq_data[1] + NET lane_yq_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 195612 ) N ;
    - lane_yq_data[20] + NET lane_yq_data[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 205692 ) N ;
    - lane_yq_data[21] + NET lane_yq_data[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 206172 ) N ;
    - lane_yq_data[22] + NET lane_yq_data[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 206652 ) N ;
    - lane_yq_data[23] + NET lane_yq_data[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 207132 ) N ;
    - lane_yq_data[24] + NET lane_yq_data[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 207612 ) N ;
    - lane_yq_data[25] + NET lane_yq_data[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 208092 ) N ;
    - lane_yq_data[26] + NET lane_yq_data[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 208572 ) N ;
    - lane_yq_data[27] + NET lane_yq_data[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 209052 ) N ;
    - lane_yq_data[28] + NET lane_yq_data[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 209532 ) N ;
    - lane_yq_data[29] + NET lane_yq_data[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 210012 ) N ;
    - lane_yq_data[2] + NET lane_yq_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 196092 ) N ;
    - lane_yq_data[30] + NET lane_yq_data[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 210492 ) N ;
    - lane_yq_data[31] + NET lane_yq_data[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 210972 ) N ;
    - lane_yq_data[3] + NET lane_yq_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 196572 ) N ;
    - lane_yq_data[4] + NET lane_yq_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 197052 ) N ;
    - lane_yq_data[5] + NET lane_yq_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 197532 ) N ;
    - lane_yq_data[6] + NET lane_yq_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 198012 ) N ;
    - lane_yq_data[7] + NET lane_yq_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 198492 ) N ;
    - lane_yq_data[8] + NET lane_yq_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 198972 ) N ;
    - lane_yq_data[9] + NET lane_yq_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 199452 ) N ;
    - lane_yq_sync + NET lane_yq_sync + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 202812 ) N ;
    - lclk_xi + NET lclk_xi + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 29964 ) N ;
    - lclk_xq + NET lclk_xq + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 87756 ) N ;
    - lclk_yi + NET lclk_yi + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 145548 ) N ;
    - lclk_yq + NET lclk_yq + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 203292 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 117678 116652 ) N ;
    - est_valid + NET est_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 89676 ) N ;
    - axi_clk + NET axi_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 58860 233238 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 51180 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 59820 42 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -1000 -144 ) ( 1000 144 )
        + FIXED ( 1000 2700 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -1000 -144 ) ( 1000 144 )
        + FIXED ( 1000 5400 ) N ;
END PINS

SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M7 32 + SHAPE STRIPE ( 1936 20000 ) ( 1936 200000 ) ;
END SPECIALNETS

NETS 143 ;
    - lclk_xi ( PIN lclk_xi ) ( g_lane\[0\].u_buffer.u_macro wclk ) + USE SIGNAL ;
    - lclk_xq ( PIN lclk_xq ) ( g_lane\[1\].u_buffer.u_macro wclk ) + USE SIGNAL ;
    - lclk_yi ( PIN lclk_yi ) ( g_lane\[2\].u_buffer.u_macro wclk ) + USE SIGNAL ;
    - lclk_yq ( PIN lclk_yq ) ( g_lane\[3\].u_buffer.u_macro wclk ) + USE SIGNAL ;
    - x_load ( g_lane\[0\].u_buffer.u_macro rdata_out[0] ) ( g_polarization\[0\].u_bank_a.u_macro wd_in[0] ) ( g_polarization\[0\].u_bank_b.u_macro wd_in[0] ) + USE SIGNAL ;
    - y_load ( g_lane\[2\].u_buffer.u_macro rdata_out[0] ) ( g_polarization\[1\].u_bank_a.u_macro wd_in[0] ) ( g_polarization\[1\].u_bank_b.u_macro wd_in[0] ) + USE SIGNAL ;
    - lane_xi_data[0] ( PIN lane_xi_data[0] ) + USE SIGNAL ;
    - lane_xi_data[10] ( PIN lane_xi_data[10] ) + USE SIGNAL ;
    - lane_xi_data[11] ( PIN lane_xi_data[11] ) + USE SIGNAL ;
    - lane_xi_data[12] ( PIN lane_xi_data[12] ) + USE SIGNAL ;
    - lane_xi_data[13] ( PIN lane_xi_data[13] ) + USE SIGNAL ;
    - lane_xi_data[14] ( PIN lane_xi_data[14] ) + USE SIGNAL ;
    - lane_xi_data[15] ( PIN lane_xi_data[15] ) + USE SIGNAL ;
    - lane_xi_data[16] ( PIN lane_xi_data[16] ) + USE SIGNAL ;
    - lane_xi_data[17] ( PIN lane_xi_data[17] ) + USE SIGNAL ;
    - lane_xi_data[18] ( PIN lane_xi_data[18] ) + USE SIGNAL ;
    - lane_xi_data[19] ( PIN lane_xi_data[19] ) + USE SIGNAL ;
    - lane_xi_data[1] ( PIN lane_xi_data[1] ) + USE SIGNAL ;
    - lane_xi_data[20] ( PIN lane_xi_data[20] ) + USE SIGNAL ;
    - lane_xi_data[21] ( PIN lane_xi_data[21] ) + USE SIGNAL ;
    - lane_xi_data[22] ( PIN lane_xi_data[22] ) + USE SIGNAL ;
    - lane_xi_data[23] ( PIN lane_xi_data[23] ) + USE SIGNAL ;
    - lane_xi_data[24] ( PIN lane_xi_data[24] ) + USE SIGNAL ;
    - lane_xi_data[25] ( PIN lane_xi_data[25] ) + USE SIGNAL ;
    - lane_xi_data[26] ( PIN lane_xi_data[26] ) + USE SIGNAL ;
    - lane_xi_data[27] ( PIN lane_xi_data[27] ) + USE SIGNAL ;
    - lane_xi_data[28] ( PIN lane_xi_data[28] ) + USE SIGNAL ;
    - lane_xi_data[29] ( PIN lane_xi_data[29] ) + USE SIGNAL ;
    - lane_xi_data[2] ( PIN lane_xi_data[2] ) + USE SIGNAL ;
    - lane_xi_data[30] ( PIN lane_xi_data[30] ) + USE SIGNAL ;
    - lane_xi_data[31] ( PIN lane_xi_data[31] ) + USE SIGNAL ;
    - lane_xi_data[3] ( PIN lane_xi_data[3] ) + USE SIGNAL ;
    - lane_xi_data[4] ( PIN lane_xi_data[4] ) + USE SIGNAL ;
    - lane_xi_data[5] ( PIN lane_xi_data[5] ) + USE SIGNAL ;
    - lane_xi_data[6] ( PIN lane_xi_data[6] ) + USE SIGNAL ;
    - lane_xi_data[7] ( PIN lane_xi_data[7] ) + USE SIGNAL ;
    - lane_xi_data[8] ( PIN lane_xi_data[8] ) + USE SIGNAL ;
    - lane_xi_data[9] ( PIN lane_xi_data[9] ) + USE SIGNAL ;
    - lane_xi_sync ( PIN lane_xi_sync ) + USE SIGNAL ;
    - lane_xq_data[0] ( PIN lane_xq_data[0] ) + USE SIGNAL ;
    - lane_xq_data[10] ( PIN lane_xq_data[10] ) + USE SIGNAL ;
    - lane_xq_data[11] ( PIN lane_xq_data[11] ) + USE SIGNAL ;
    - lane_xq_data[12] ( PIN lane_xq_data[12] ) + USE SIGNAL ;
    - lane_xq_data[13] ( PIN lane_xq_data[13] ) + USE SIGNAL ;
    - lane_xq_data[14] ( PIN lane_xq_data[14] ) + USE SIGNAL ;
    - lane_xq_data[15] ( PIN lane_xq_data[15] ) + USE SIGNAL ;
    - lane_xq_data[16] ( PIN lane_xq_data[16] ) + USE SIGNAL ;
    - lane_xq_data[17] ( PIN lane_xq_data[17] ) + USE SIGNAL ;
    - lane_xq_data[18] ( PIN lane_xq_data[18] ) + USE SIGNAL ;
    - lane_xq_data[19] ( PIN lane_xq_data[19] ) + USE SIGNAL ;
    - lane_xq_data[1] ( PIN lane_xq_data[1] ) + USE SIGNAL ;
    - lane_xq_data[20] ( PIN lane_xq_data[20] ) + USE SIGNAL ;
    - lane_xq_data[21] ( PIN lane_xq_data[21] ) + USE SIGNAL ;
    - lane_xq_data[22] ( PIN lane_xq_data[22] ) + USE SIGNAL ;
    - lane_xq_data[23] ( PIN lane_xq_data[23] ) + USE SIGNAL ;
    - lane_xq_data[24] ( PIN lane_xq_data[24] ) + USE SIGNAL ;
    - lane_xq_data[25] ( PIN lane_xq_data[25] ) + USE SIGNAL ;
    - lane_xq_data[26] ( PIN lane_xq_data[26] ) + USE SIGNAL ;
    - lane_xq_data[27] ( PIN lane_xq_data[27] ) + USE SIGNAL ;
    - lane_xq_data[28] ( PIN lane_xq_data[28] ) + USE SIGNAL ;
    - lane_xq_data[29] ( PIN lane_xq_data[29] ) + USE SIGNAL ;
    - lane_xq_data[2] ( PIN lane_xq_data[2] ) + USE SIGNAL ;
    - lane_xq_data[30] ( PIN lane_xq_data[30] ) + USE SIGNAL ;
    - lane_xq_data[31] ( PIN lane_xq_data[31] ) + USE SIGNAL ;
    - lane_xq_data[3] ( PIN lane_xq_data[3] ) + USE SIGNAL ;
    - lane_xq_data[4] ( PIN lane_xq_data[4] ) + USE SIGNAL ;
    - lane_xq_data[5] ( PIN lane_xq_data[5] ) + USE SIGNAL ;
    - lane_xq_data[6] ( PIN lane_xq_data[6] ) + USE SIGNAL ;
    - lane_xq_data[7] ( PIN lane_xq_data[7] ) + USE SIGNAL ;
    - lane_xq_data[8] ( PIN lane_xq_data[8] ) + USE SIGNAL ;
    - lane_xq_data[9] ( PIN lane_xq_data[9] ) + USE SIGNAL ;
    - lane_xq_sync ( PIN lane_xq_sync ) + USE SIGNAL ;
    - lane_yi_data[0] ( PIN lane_yi_data[0] ) + USE SIGNAL ;
    - lane_yi_data[10] ( PIN lane_yi_data[10] ) + USE SIGNAL ;
    - lane_yi_data[11] ( PIN lane_yi_data[11] ) + USE SIGNAL ;
    - lane_yi_data[12] ( PIN lane_yi_data[12] ) + USE SIGNAL ;
    - lane_yi_data[13] ( PIN lane_yi_data[13] ) + USE SIGNAL ;
    - lane_yi_data[14] ( PIN lane_yi_data[14] ) + USE SIGNAL ;
    - lane_yi_data[15] ( PIN lane_yi_data[15] ) + USE SIGNAL ;
    - lane_yi_data[16] ( PIN lane_yi_data[16] ) + USE SIGNAL ;
    - lane_yi_data[17] ( PIN lane_yi_data[17] ) + USE SIGNAL ;
    - lane_yi_data[18] ( PIN lane_yi_data[18] ) + USE SIGNAL ;
    - lane_yi_data[19] ( PIN lane_yi_data[19] ) + USE SIGNAL ;
    - lane_yi_data[1] ( PIN lane_yi_data[1] ) + USE SIGNAL ;
    - lane_yi_data[20] ( PIN lane_yi_data[20] ) + USE SIGNAL ;
    - lane_yi_data[21] ( PIN lane_yi_data[21] ) + USE SIGNAL ;
    - lane_yi_data[22] ( PIN lane_yi_data[22] ) + USE SIGNAL ;
    - lane_yi_data[23] ( PIN lane_yi_data[23] ) + USE SIGNAL ;
    - lane_yi_data[24] ( PIN lane_yi_data[24] ) + USE SIGNAL ;
    - lane_yi_data[25] ( PIN lane_yi_data[25] ) + USE SIGNAL ;
    - lane_yi_data[26] ( PIN lane_yi_data[26] ) + USE SIGNAL ;
    - lane_yi_data[27] ( PIN lane_yi_data[27] ) + USE SIGNAL ;
    - lane_yi_data[28] ( PIN lane_yi_data[28] ) + USE SIGNAL ;
    - lane_yi_data[29] ( PIN lane_yi_data[29] ) + USE SIGNAL ;
    - lane_yi_data[2] ( PIN lane_yi_data[2] ) + USE SIGNAL ;
    - lane_yi_data[30] ( PIN lane_yi_data[30] ) + USE SIGNAL ;
    - lane_yi_data[31] ( PIN lane_yi_data[31] ) + USE SIGNAL ;
    - lane_yi_data[3] ( PIN lane_yi_data[3] ) + USE SIGNAL ;
    - lane_yi_data[4] ( PIN lane_yi_data[4] ) + USE SIGNAL ;
    - lane_yi_data[5] ( PIN lane_yi_data[5] ) + USE SIGNAL ;
    - lane_yi_data[6] ( PIN lane_yi_data[6] ) + USE SIGNAL ;
    - lane_yi_data[7] ( PIN lane_yi_data[7] ) + USE SIGNAL ;
    - lane_yi_data[8] ( PIN lane_yi_data[8] ) + USE SIGNAL ;
    - lane_yi_data[9] ( PIN lane_yi_data[9] ) + USE SIGNAL ;
    - lane_yi_sync ( PIN lane_yi_sync ) + USE SIGNAL ;
    - lane_yq_data[0] ( PIN lane_yq_data[0] ) + USE SIGNAL ;
    - lane_yq_data[10] ( PIN lane_yq_data[10] ) + USE SIGNAL ;
    - lane_yq_data[11] ( PIN lane_yq_data[11] ) + USE SIGNAL ;
    - lane_yq_data[12] ( PIN lane_yq_data[12] ) + USE SIGNAL ;
    - lane_yq_data[13] ( PIN lane_yq_data[13] ) + USE SIGNAL ;
    - lane_yq_data[14] ( PIN lane_yq_data[14] ) + USE SIGNAL ;
    - lane_yq_data[15] ( PIN lane_yq_data[15] ) + USE SIGNAL ;
    - lane_yq_data[16] ( PIN lane_yq_data[16] ) + USE SIGNAL ;
    - lane_yq_data[17] ( PIN lane_yq_data[17] ) + USE SIGNAL ;
    - lane_yq_data[18] ( PIN lane_yq_data[18] ) + USE SIGNAL ;
    - lane_yq_data[19] ( PIN lane_yq_data[19] ) + USE SIGNAL ;
    - lane_yq_data[1] ( PIN lane_yq_data[1] ) + USE SIGNAL ;
    - lane_yq_data[20] ( PIN lane_yq_data[20] ) + USE SIGNAL ;
    - lane_yq_data[21] ( PIN lane_yq_data[21] ) + USE SIGNAL ;
    - lane_yq_data[22] ( PIN lane_yq_data[22] ) + USE SIGNAL ;
    - lane_yq_data[23] ( PIN lane_yq_data[23] ) + USE SIGNAL ;
    - lane_yq_data[24] ( PIN lane_yq_data[24] ) + USE SIGNAL ;
    - lane_yq_data[25] ( PIN lane_yq_data[25] ) + USE SIGNAL ;
    - lane_yq_data[26] ( PIN lane_yq_data[26] ) + USE SIGNAL ;
    - lane_yq_data[27] ( PIN lane_yq_data[27] ) + USE SIGNAL ;
    - lane_yq_data[28] ( PIN lane_yq_data[28] ) + USE SIGNAL ;
    - lane_yq_data[29] ( PIN lane_yq_data[29] ) + USE SIGNAL ;
    - lane_yq_data[2] ( PIN lane_yq_data[2] ) + USE SIGNAL ;
    - lane_yq_data[30] ( PIN lane_yq_data[30] ) + USE SIGNAL ;
    - lane_yq_data[31] ( PIN lane_yq_data[31] ) + USE SIGNAL ;
    - lane_yq_data[3] ( PIN lane_yq_data[3] ) + USE SIGNAL ;
    - lane_yq_data[4] ( PIN lane_yq_data[4] ) + USE SIGNAL ;
    - lane_yq_data[5] ( PIN lane_yq_data[5] ) + USE SIGNAL ;
    - lane_yq_data[6] ( PIN lane_yq_data[6] ) + USE SIGNAL ;
    - lane_yq_data[7] ( PIN lane_yq_data[7] ) + USE SIGNAL ;
    - lane_yq_data[8] ( PIN lane_yq_data[8] ) + USE SIGNAL ;
    - lane_yq_data[9] ( PIN lane_yq_data[9] ) + USE SIGNAL ;
    - lane_yq_sync ( PIN lane_yq_sync ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) + USE SIGNAL ;
    - est_valid ( PIN est_valid ) + USE SIGNAL ;
    - axi_clk ( PIN axi_clk ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS

END DESIGN
