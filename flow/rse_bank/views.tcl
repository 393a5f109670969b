# Slow-corner views

# Silence the kit's known Liberty warning on output timing groups
suppress_message STA 1212

foreach lib $::env(KIT_SS_LIBS) {
  read_liberty $lib
}
read_liberty $::env(BANK_MACRO_LIB)
