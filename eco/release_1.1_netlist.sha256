722100d2b210bbed5fd163ec268382df893e480a688ed53b2102992dccd2d4b5  loach_pfe.v
