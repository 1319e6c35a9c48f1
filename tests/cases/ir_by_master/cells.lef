VERSION 5.8 ;
MACRO ram_small
  CLASS BLOCK ;
  SIZE 8.0 BY 20.0 ;
END ram_small
MACRO regfile_small
  CLASS BLOCK ;
  SIZE 4.0 BY 10.0 ;
END regfile_small
MACRO inverter
  CLASS CORE ;
  SIZE 0.2 BY 0.27 ;
END inverter
END LIBRARY
