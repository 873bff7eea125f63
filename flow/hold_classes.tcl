# class, floor and margin in ps, highest floor first; the first class is every end that the others leave
set hold_classes {
  registers 11 12
  macro 10 11
  scan 7 8
  port 5 6
}
