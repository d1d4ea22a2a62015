/NEW M6 0 + SHAPE STRIPE ( [0-9]* [0-9]* ) via6_7_544_288_/d
