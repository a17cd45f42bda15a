f879e059b2b8074163d227514030999a22838586c77c685ae523018e9688653f  loach_pfe.v
