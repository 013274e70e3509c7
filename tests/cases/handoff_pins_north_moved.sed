s/^\(tri0_req_valid,[a-z]*,north,M[0-9],\)[0-9.]*,/\11.0000,/
