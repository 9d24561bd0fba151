277e171274306cb56075e2e7cbd383404241b92157da9dd985141b9695bc4934  build/slice/results/ihp-sg13g2/mobara_slice/base/6_final.def
ef25e72dec93ffe5a24bb33a13a96a0e198172dcee8ed2aa01c351bb7dd5cde8  build/chip/results/ihp-sg13g2/mobara_chip/base/6_final.def
