VERSION 5.8 ;
MACRO stack_test
  CLASS BLOCK ;
  SIZE 2599.68 BY 1689.66 ;
END stack_test
END LIBRARY
