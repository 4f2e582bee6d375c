VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_good ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 9720 3780 ) ;
ROW row_0 asap7sc7p5t 0 0 N DO 180 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 0 270 FS DO 180 BY 1 STEP 54 0 ;
ROW row_2 asap7sc7p5t 0 540 N DO 180 BY 1 STEP 54 0 ;
COMPONENTS 38 ;
- tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- inv_0 INVx1_ASAP7_75t_L + PLACED ( 108 0 ) N ;
- buf_0 BUFx2_ASAP7_75t_L + PLACED ( 270 0 ) N ;
- nand2_0 NAND2xp5_ASAP7_75t_L + PLACED ( 540 0 ) N ;
- nor2_0 NOR2xp33_ASAP7_75t_L + PLACED ( 756 0 ) N ;
- ao22_0 AO22x1_ASAP7_75t_L + PLACED ( 972 0 ) N ;
- dff_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 1458 0 ) N ;
- sdf_0 SDFHx1_ASAP7_75t_L + PLACED ( 2538 0 ) N ;
- tie_0 TIEHIx1_ASAP7_75t_L + PLACED ( 3888 0 ) N ;
- fill_0 FILLERxp5_ASAP7_75t_SL + PLACED ( 4050 0 ) N ;
- xor2_0 XOR2xp5_ASAP7_75t_L + PLACED ( 4104 0 ) N ;
- oai21_0 OAI21xp5_ASAP7_75t_L + PLACED ( 4590 0 ) N ;
- decap_0 DECAPx2_ASAP7_75t_SL + PLACED ( 4860 0 ) N ;
- inv_1 INVx1_ASAP7_75t_SL + PLACED ( 5184 0 ) N ;
- buf_1 BUFx2_ASAP7_75t_SL + PLACED ( 5346 0 ) N ;
- tap_1 TAPCELL_ASAP7_75t_L + PLACED ( 5616 0 ) N ;
- tap_2 TAPCELL_ASAP7_75t_L + PLACED ( 0 270 ) FS ;
- dff_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 108 270 ) FS ;
- sdf_1 SDFHx1_ASAP7_75t_L + PLACED ( 1188 270 ) FS ;
- nand2_1 NAND2xp5_ASAP7_75t_SL + PLACED ( 2538 270 ) FS ;
- fill_1 FILLERxp5_ASAP7_75t_SL + PLACED ( 2754 270 ) FS ;
- ao22_1 AO22x1_ASAP7_75t_SL + PLACED ( 2808 270 ) FS ;
- inv_2 INVx1_ASAP7_75t_L + PLACED ( 3294 270 ) FS ;
- decap_1 DECAPx2_ASAP7_75t_SL + PLACED ( 3456 270 ) FS ;
- buf_2 BUFx2_ASAP7_75t_L + PLACED ( 3780 270 ) FS ;
- nor2_1 NOR2xp33_ASAP7_75t_SL + PLACED ( 4050 270 ) FS ;
- tap_3 TAPCELL_ASAP7_75t_L + PLACED ( 4266 270 ) FS ;
- tap_4 TAPCELL_ASAP7_75t_L + PLACED ( 0 540 ) N ;
- dff_2 DFFHQNx1_ASAP7_75t_SL + PLACED ( 108 540 ) N ;
- xor2_1 XOR2xp5_ASAP7_75t_L + PLACED ( 1188 540 ) N ;
- oai21_1 OAI21xp5_ASAP7_75t_SL + PLACED ( 1674 540 ) N ;
- fill_2 FILLERxp5_ASAP7_75t_SL + PLACED ( 1944 540 ) N ;
- nand2_2 NAND2xp5_ASAP7_75t_L + PLACED ( 1998 540 ) N ;
- inv_3 INVx1_ASAP7_75t_L + PLACED ( 2214 540 ) N ;
- decap_2 DECAPx2_ASAP7_75t_SL + PLACED ( 2376 540 ) N ;
- buf_3 BUFx2_ASAP7_75t_L + PLACED ( 2700 540 ) N ;
- tap_5 TAPCELL_ASAP7_75t_L + PLACED ( 2970 540 ) N ;
- u_block case_block + PLACED ( 7200 1080 ) N ;
END COMPONENTS
END DESIGN
