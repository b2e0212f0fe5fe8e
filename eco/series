no_prior.rtl.patch
no_prior.model.patch
no_prior.tb.patch
no_prior.tests.patch
no_prior.design.patch
