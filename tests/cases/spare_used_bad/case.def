../spare_bad/case.def