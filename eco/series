threshold_default.rtl.patch
threshold_default.model.patch
threshold_default.tb.patch
threshold_default.tests.patch
threshold_default.design.patch
