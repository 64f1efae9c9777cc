# Lock-step check of release 2.2 against release 2.1
