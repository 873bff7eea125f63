# class, floor and margin in ps, highest floor first; the first class is every end that the others leave
set hold_classes {
  registers 11 12
  macro 10 11
  port 9 10
  scan 7 8
}
