
  attribute \src "unit.sv:10.3"
  cell $_SDFF_PP0_ $auto$ff.cc:337:slice$1
    connect \C \clk
    connect \R \rst
    connect \D \d [0]
    connect \Q \q [0]
  end

  cell $_SDFF_PP0_ $auto$ff.cc:337:slice$2
    connect \C \clk
    connect \R \rst
    connect \D \d [1]
    connect \Q \q [1]
  end

  cell $_SDFFE_PP0P_ $auto$ff.cc:337:slice$3
    connect \C \clk
    connect \R \rst
    connect \D \d [2]
    connect \E \enable
    connect \Q \q [2]
  end

  cell $_SDFFCE_PN1P_ $auto$ff.cc:337:slice$4
    connect \C \clk
    connect \R \clear
    connect \D \d [3]
    connect \E \enable
    connect \Q \q [3]
  end

  cell $_SDFF_PP0_ $auto$ff.cc:337:slice$5
    connect \C \clk
    connect \R \clear
    connect \D \d [4]
    connect \Q \q [4]
  end
