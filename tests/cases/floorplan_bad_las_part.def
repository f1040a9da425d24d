# a partition with a turned bank, a bank off the row, a cell in a keep-out, a pin on the west edge and one chain
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN las_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 160056 76140 ) ;
COMPONENTS 13 ;
    - g_bank\[0\].u_bank.u_ram.u_ram fakeram_256x64 + FIXED ( 787 34128 ) FN ;
    - g_bank\[1\].u_bank.u_ram.u_ram fakeram_256x64 + FIXED ( 22507 34128 ) N ;
    - g_bank\[2\].u_bank.u_ram.u_ram fakeram_256x64 + FIXED ( 40801 34128 ) N ;
    - g_bank\[3\].u_bank.u_ram.u_ram fakeram_256x64 + FIXED ( 62521 34128 ) N ;
    - g_bank\[4\].u_bank.u_ram.u_ram fakeram_256x64 + FIXED ( 80815 34128 ) FN ;
    - g_bank\[5\].u_bank.u_ram.u_ram fakeram_256x64 + FIXED ( 102535 34128 ) N ;
    - g_bank\[6\].u_bank.u_ram.u_ram fakeram_256x64 + FIXED ( 120829 34128 ) FN ;
    - g_bank\[7\].u_bank.u_ram.u_ram fakeram_256x64 + FIXED ( 142549 20000 ) N ;
    - u_write.entry_data\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 17600 40000 ) N ;
    - u_write.entry_data\[1\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 60000 10000 ) N ;
    - scan_out_gate_0 AND2x2_ASAP7_75t_R + PLACED ( 70000 10000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 50000 10000 ) N ;
    - _00001_ INVx1_ASAP7_75t_R + PLACED ( 80000 10000 ) N ;
END COMPONENTS
PINS 6 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 150012 150 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 150108 150 ) N ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 150204 150 ) N ;
    - wr_valid + NET wr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 150 30012 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -80028 -144 ) ( 80028 144 )
        + FIXED ( 80028 5000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -80028 -144 ) ( 80028 144 )
        + FIXED ( 80028 7160 ) N ;
END PINS
NETS 6 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_write.entry_data\[0\]$_DFFE_PP_ SI ) + USE SIGNAL ;
    - chain_1 ( u_write.entry_data\[0\]$_DFFE_PP_ QN ) ( u_write.entry_data\[1\]$_DFFE_PP_ SI ) + USE SIGNAL ;
    - chain_2 ( u_write.entry_data\[1\]$_DFFE_PP_ QN ) ( scan_out_gate_0 A ) ( _00001_ A ) + USE SIGNAL ;
    - scan_mode ( PIN scan_mode ) ( scan_out_gate_0 B ) + USE SIGNAL ;
    - scan_out[0] ( scan_out_gate_0 Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - wr_valid ( PIN wr_valid ) ( u_write.entry_data\[0\]$_DFFE_PP_ D ) + USE SIGNAL ;
END NETS
END DESIGN
