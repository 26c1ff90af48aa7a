# ============================================================================
# area_shares_bad.def
# Crowded partition with hold buffers on every path
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN snare_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40320 37800 ) ;
COMPONENTS 72 ;
    - data_q0 sg13g2_dfrbpq_1 + PLACED ( 0 0 ) N ;
    - data_q1 sg13g2_dfrbpq_1 + PLACED ( 9600 0 ) N ;
    - data_q2 sg13g2_dfrbpq_1 + PLACED ( 19200 0 ) N ;
    - data_q3 sg13g2_dfrbpq_1 + PLACED ( 28800 0 ) N ;
    - data_q4 sg13g2_dfrbpq_1 + PLACED ( 0 3780 ) N ;
    - data_q5 sg13g2_dfrbpq_1 + PLACED ( 9600 3780 ) N ;
    - data_q6 sg13g2_dfrbpq_1 + PLACED ( 19200 3780 ) N ;
    - data_q7 sg13g2_dfrbpq_1 + PLACED ( 28800 3780 ) N ;
    - data_q8 sg13g2_dfrbpq_1 + PLACED ( 0 7560 ) N ;
    - data_q9 sg13g2_dfrbpq_1 + PLACED ( 9600 7560 ) N ;
    - data_q10 sg13g2_dfrbpq_1 + PLACED ( 19200 7560 ) N ;
    - data_q11 sg13g2_dfrbpq_1 + PLACED ( 28800 7560 ) N ;
    - data_q12 sg13g2_dfrbpq_1 + PLACED ( 0 11340 ) N ;
    - data_q13 sg13g2_dfrbpq_1 + PLACED ( 9600 11340 ) N ;
    - data_q14 sg13g2_dfrbpq_1 + PLACED ( 19200 11340 ) N ;
    - data_q15 sg13g2_dfrbpq_1 + PLACED ( 28800 11340 ) N ;
    - data_q16 sg13g2_dfrbpq_1 + PLACED ( 0 15120 ) N ;
    - data_q17 sg13g2_dfrbpq_1 + PLACED ( 9600 15120 ) N ;
    - data_q18 sg13g2_dfrbpq_1 + PLACED ( 19200 15120 ) N ;
    - data_q19 sg13g2_dfrbpq_1 + PLACED ( 28800 15120 ) N ;
    - data_q20 sg13g2_dfrbpq_1 + PLACED ( 0 18900 ) N ;
    - data_q21 sg13g2_dfrbpq_1 + PLACED ( 9600 18900 ) N ;
    - data_q22 sg13g2_dfrbpq_1 + PLACED ( 19200 18900 ) N ;
    - data_q23 sg13g2_dfrbpq_1 + PLACED ( 28800 18900 ) N ;
    - hold0 sg13g2_dlygate4sd3_1 + PLACED ( 0 22680 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 3840 22680 ) N ;
    - hold2 sg13g2_dlygate4sd3_1 + PLACED ( 7680 22680 ) N ;
    - hold3 sg13g2_dlygate4sd3_1 + PLACED ( 11520 22680 ) N ;
    - hold4 sg13g2_dlygate4sd3_1 + PLACED ( 15360 22680 ) N ;
    - hold5 sg13g2_dlygate4sd3_1 + PLACED ( 19200 22680 ) N ;
    - hold6 sg13g2_dlygate4sd3_1 + PLACED ( 0 26460 ) N ;
    - hold7 sg13g2_dlygate4sd3_1 + PLACED ( 3840 26460 ) N ;
    - hold8 sg13g2_dlygate4sd3_1 + PLACED ( 7680 26460 ) N ;
    - hold9 sg13g2_dlygate4sd3_1 + PLACED ( 11520 26460 ) N ;
    - hold10 sg13g2_dlygate4sd3_1 + PLACED ( 15360 26460 ) N ;
    - hold11 sg13g2_dlygate4sd3_1 + PLACED ( 19200 26460 ) N ;
    - hold12 sg13g2_dlygate4sd3_1 + PLACED ( 0 30240 ) N ;
    - hold13 sg13g2_dlygate4sd3_1 + PLACED ( 3840 30240 ) N ;
    - hold14 sg13g2_dlygate4sd3_1 + PLACED ( 7680 30240 ) N ;
    - hold15 sg13g2_dlygate4sd3_1 + PLACED ( 11520 30240 ) N ;
    - hold16 sg13g2_dlygate4sd3_1 + PLACED ( 15360 30240 ) N ;
    - hold17 sg13g2_dlygate4sd3_1 + PLACED ( 19200 30240 ) N ;
    - hold18 sg13g2_dlygate4sd3_1 + PLACED ( 0 34020 ) N ;
    - hold19 sg13g2_dlygate4sd3_1 + PLACED ( 3840 34020 ) N ;
    - hold20 sg13g2_dlygate4sd3_1 + PLACED ( 7680 34020 ) N ;
    - hold21 sg13g2_dlygate4sd3_1 + PLACED ( 11520 34020 ) N ;
    - hold22 sg13g2_dlygate4sd3_1 + PLACED ( 15360 34020 ) N ;
    - hold23 sg13g2_dlygate4sd3_1 + PLACED ( 19200 34020 ) N ;
    - FILLER_0 sg13g2_fill_1 + PLACED ( 23040 34020 ) N ;
    - FILLER_1 sg13g2_fill_1 + PLACED ( 23520 34020 ) N ;
    - FILLER_2 sg13g2_fill_1 + PLACED ( 24000 34020 ) N ;
    - FILLER_3 sg13g2_fill_1 + PLACED ( 24480 34020 ) N ;
    - FILLER_4 sg13g2_fill_1 + PLACED ( 24960 34020 ) N ;
    - FILLER_5 sg13g2_fill_1 + PLACED ( 25440 34020 ) N ;
    - FILLER_6 sg13g2_fill_1 + PLACED ( 25920 34020 ) N ;
    - FILLER_7 sg13g2_fill_1 + PLACED ( 26400 34020 ) N ;
    - FILLER_8 sg13g2_fill_1 + PLACED ( 26880 34020 ) N ;
    - FILLER_9 sg13g2_fill_1 + PLACED ( 27360 34020 ) N ;
    - FILLER_10 sg13g2_fill_1 + PLACED ( 27840 34020 ) N ;
    - FILLER_11 sg13g2_fill_1 + PLACED ( 28320 34020 ) N ;
    - FILLER_12 sg13g2_fill_1 + PLACED ( 28800 34020 ) N ;
    - FILLER_13 sg13g2_fill_1 + PLACED ( 29280 34020 ) N ;
    - FILLER_14 sg13g2_fill_1 + PLACED ( 29760 34020 ) N ;
    - FILLER_15 sg13g2_fill_1 + PLACED ( 30240 34020 ) N ;
    - FILLER_16 sg13g2_fill_1 + PLACED ( 30720 34020 ) N ;
    - FILLER_17 sg13g2_fill_1 + PLACED ( 31200 34020 ) N ;
    - FILLER_18 sg13g2_fill_1 + PLACED ( 31680 34020 ) N ;
    - FILLER_19 sg13g2_fill_1 + PLACED ( 32160 34020 ) N ;
    - FILLER_20 sg13g2_fill_1 + PLACED ( 32640 34020 ) N ;
    - FILLER_21 sg13g2_fill_1 + PLACED ( 33120 34020 ) N ;
    - FILLER_22 sg13g2_fill_1 + PLACED ( 33600 34020 ) N ;
    - FILLER_23 sg13g2_fill_1 + PLACED ( 34080 34020 ) N ;
END COMPONENTS
NETS 3 ;
    - hold_net0 ( hold0 X ) ( data_q0 D ) + USE SIGNAL ;
    - hold_net1 ( hold1 X ) ( hold2 A ) + USE SIGNAL ;
    - hold_net2 ( hold2 X ) ( data_q1 D ) ( data_q2 D ) + USE SIGNAL ;
END NETS
END DESIGN
