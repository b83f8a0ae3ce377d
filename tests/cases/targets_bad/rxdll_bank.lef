# Block outline for the faulty layouts of check_targets.py
VERSION 5.8 ;
MACRO rxdll_bank
  CLASS BLOCK ;
  SIZE 50 BY 60 ;
END rxdll_bank
END LIBRARY
