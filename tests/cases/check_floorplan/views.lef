VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

SITE asap7sc7p5t
  CLASS CORE ;
  SIZE 0.054 BY 0.27 ;
END asap7sc7p5t

MACRO fakeregfile_128x64
  CLASS BLOCK ;
  SIZE 8.36 BY 33.6 ;
END fakeregfile_128x64

MACRO LOGIC_BLOCK
  CLASS CORE ;
  SIZE 20 BY 25.5 ;
END LOGIC_BLOCK

END LIBRARY
