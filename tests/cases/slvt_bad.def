VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 9720 3780 ) ;
ROW row_0 asap7sc7p5t 0 0 N DO 180 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 0 270 FS DO 180 BY 1 STEP 54 0 ;
COMPONENTS 21 ;
- tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- inv_0 INVx1_ASAP7_75t_SL + PLACED ( 108 0 ) N ;
- buf_0 BUFx2_ASAP7_75t_L + PLACED ( 270 0 ) N ;
- fill_0 FILLERxp5_ASAP7_75t_L + PLACED ( 540 0 ) N ;
- nand2_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 594 0 ) N ;
- decap_0 DECAPx2_ASAP7_75t_L + PLACED ( 810 0 ) N ;
- dff_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 1134 0 ) N ;
- decap_1 DECAPx2_ASAP7_75t_L + PLACED ( 2214 0 ) N ;
- ao22_0 AO22x1_ASAP7_75t_L + PLACED ( 2538 0 ) N ;
- tap_1 TAPCELL_ASAP7_75t_L + PLACED ( 3024 0 ) N ;
- tap_2 TAPCELL_ASAP7_75t_L + PLACED ( 0 270 ) FS ;
- dff_1 DFFHQNx1_ASAP7_75t_SL + PLACED ( 108 270 ) FS ;
- fill_1 FILLERxp5_ASAP7_75t_L + PLACED ( 1188 270 ) FS ;
- sdf_0 SDFHx1_ASAP7_75t_L + PLACED ( 1242 270 ) FS ;
- inv_1 INVx1_ASAP7_75t_L + PLACED ( 2592 270 ) FS ;
- tie_0 TIEHIx1_ASAP7_75t_L + PLACED ( 2754 270 ) FS ;
- decap_2 DECAPx2_ASAP7_75t_L + PLACED ( 2916 270 ) FS ;
- nor2_0 NOR2xp33_ASAP7_75t_L + PLACED ( 3240 270 ) FS ;
- fill_2 FILLERxp5_ASAP7_75t_L + PLACED ( 3456 270 ) FS ;
- tap_3 TAPCELL_ASAP7_75t_L + PLACED ( 3510 270 ) FS ;
- u_block case_block + PLACED ( 7200 1080 ) N ;
END COMPONENTS
END DESIGN
