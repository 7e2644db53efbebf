../spare_bad/spare_case_macro.lef