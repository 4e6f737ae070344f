# Two wide TopMetal2 straps in a level's DEF, VDD and VSS, 3 um apart over 800 um

/^SPECIALNETS/,/^END SPECIALNETS/{
  /^ *- VDD (/{
    n
    a\
      NEW TopMetal2 10000 + SHAPE STRIPE ( 100000 200000 ) ( 100000 1000000 )
  }
  /^ *- VSS (/{
    n
    a\
      NEW TopMetal2 10000 + SHAPE STRIPE ( 113000 200000 ) ( 113000 1000000 )
  }
}
