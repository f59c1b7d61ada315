VERSION 5.8 ;
MACRO stack_test
  CLASS BLOCK ;
  SIZE 2599.68 BY 1700.00 ;
END stack_test
END LIBRARY
