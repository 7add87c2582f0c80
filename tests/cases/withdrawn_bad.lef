VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO acs_port
  CLASS BLOCK ;
  SIZE 184.2 BY 205.2 ;
  OBS
    LAYER M4 ;
      RECT 5.0 60.0 13.36 93.6 ;
    # fakeregfile_128x64 keep-out
  END
END acs_port

END LIBRARY
