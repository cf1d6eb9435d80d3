VERSION 5.8 ;
# Manifest test input: a LEF stand-in whose GDS is absent
END LIBRARY
