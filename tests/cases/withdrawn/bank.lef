VERSION 5.7 ;
BUSBITCHARS "[]" ;
MACRO fakeregfile_128x64
  CLASS BLOCK ;
  SIZE 8.360 BY 55.000 ;
END fakeregfile_128x64
END LIBRARY
