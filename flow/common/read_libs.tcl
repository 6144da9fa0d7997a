foreach lib [concat $LIB_FILES $MACRO_LIB_FILES] {
  read_liberty $lib
}
