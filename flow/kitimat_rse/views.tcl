# Slow-corner views

suppress_message STA 1212
foreach lib $::env(KIT_SS_LIBS) {
  read_liberty $lib
}
foreach lib $::env(TOP_MACRO_LIBS) {
  read_liberty $lib
}
read_liberty $::env(BANK_VIEW_SLOW)
