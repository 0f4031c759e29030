e96a23acd6ef4d80d7d2a4210285e62972499c22365b2385c8c2f381dff87cb6  final.def of release 1.5 (2e5f1c7, layout r42)
