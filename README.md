# bowhead-pcr

Test: `make ci`
